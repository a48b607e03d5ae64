# Top settings of the 1.2 GHz grade

source flow/cfa/released_setup.tcl

# Spare groups at placement, after the stations and the scan enable tree
lappend place_scripts flow/1g2/spares.tcl

# Pad the short ob_tready paths before any repair. The selection lies between those paths (45 to 79 ps at SS on
# trial h7's global placement) and the select's own (152 ps and up). The target is the earliest delay at SS that
# leaves each padded path about 15 ps of hold at FF above the repair margin once the balance has clocked the
# egress at the registers' mean arrival, where status_sent needed 62 ps at FF on trial h7's tree with the egress
# 30 ps early.
lappend place_scripts flow/1g2/ready_pads.tcl
set ready_pad_cell BUFx2_ASAP7_75t_R
set ready_pad_select 120.0
set ready_pad_target 170.0
set ready_pad_passes 12
set ready_pad_endpoint_limit 6

# Hold the nets that feed the ready select from the port while hold repair runs
source flow/1g2/ready_stem.tcl
source flow/1g2/spare_clocks.tcl
source flow/1g2/scan.tcl

# Power grid
# The M9 and M8 straps carry no signals, so they are made wider and closer to hold the top's share of the static
# drop to 1.8% with the grade's higher power. Release 1.2's straps of 1.6 um at 20 um (M8 at 10 um) gave 1.81%, all
# of it at the slices' nodes, which draw their current through the M8 straps and the stacks down to their M5 straps.
# Wider M8 straps cut the path along them, and the closer pitch adds a third more stacks onto each M5 strap.
set mesh_width 2.0
set mesh_pitch 15.0

# Clock tree
# Balance as released, then pad the port registers that still come more than 30 ps early on the routed clock nets,
# which keeps the released lead of one pad on the others. No leaf gets a pad by name: one pad more on the ob_tdata
# leaves, which capture from ob_tready, made that port 152.7 ps worse at trial h4's global route, because hold repair
# then put 240 ps of buffers on the port's shared net.
set clock_balance_script flow/1g2/port_clock.tcl
set port_clock_balance {source flow/1g2/top_balance.tcl}
set port_clock_margin 30.0
set port_clock_late_leaves 0
set top_register_pads {}
