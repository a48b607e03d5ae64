# Slice settings of the 1.2 GHz grade

source flow/cfa_slice/released_setup.tcl

# Spare groups at placement
lappend place_scripts flow/1g2/spares.tcl
source flow/1g2/spare_clocks.tcl
source flow/1g2/scan.tcl
set scan_order radial

# Clock tree
# Pad to the median as released, then feed the port registers that come late from earlier in the tree. The port
# budgets' skew limit is 5% of the period, 41.7 ps at 0.833 ns, and the input registers in_x_q and in_y_q came
# 46.7 ps after the port registers' mean in trial h1. Padding to the 0.7 quantile instead delayed the launch of the
# accumulate loop and cost it 15.8 ps (trial h2).
set clock_balance_script flow/1g2/port_clock.tcl
set port_clock_balance {pad_leaves_to_quantile $clock_pad_quantile 3 {} $clock_macro_leads}
set port_clock_margin 15.0
set port_clock_late_leaves 20.0

# ECO stage
# Split every net within 20 ps of the slew limit, because one pin of trial h1 read 321.2 ps at sign-off against
# the 320 ps limit after the stage had left it
set slew_split_margin 20.0
