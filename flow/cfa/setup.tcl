# Top settings

# Cells, macros and the slice's views
set vt_list {LVT SLVT RVT}
set macros {fakeram7_128x64}
# Make names the folder; a session started by hand gets the placed slice's views
set slice_views build/cfa_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views build/cfa_slice/$::env(SLICE_VIEWS)
}
set extra_lefs [list $slice_views/cfa_slice.lef]
set extra_gds [list build/cfa_slice/6_final.gds]
foreach corner {SS TT FF} {
  set extra_libs($corner) [list $slice_views/cfa_slice_$corner.lib]
}
set slice_clock_view $slice_views/cfa_slice_SS.clock
set clock_block_views [list cfa_slice $slice_clock_view]

# Outline at RTL freeze, with the slices in its corners and the band between their rows. The die is 2:1 on whole
# rows (642) and sites, so the core can fill it and hold the slices.
set die_width 346.68
set die_height 173.34
set max_slice_channel 12.0
set min_band_height 40.0

# Rows stay this far from every macro, and the record store rows this far from the slices
set macro_halo 1.0
set store_edge_gap 1.08

# Record store at the band's east end: pin channel of each pair, gap between pairs, room for the egress
set ram_channel 7.0
set ram_pair_gap 2.0
set egress_width 14.0

# Pins by edge
set point_pin_span {20.0 140.0}
set point_pin_layer M7
set obstacle_pin_layer M6
set control_pin_layer M6
set clock_pin_x 4.0
set clock_pin_layer M7

# Power grid: band rails and M5 straps, M8 and M9 mesh over the whole die
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5
set mesh_width 1.6
set mesh_spacing 0.4
set mesh_pitch 20.0
set mesh_offset 5.0

# Routing and placement
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.6
set place_repair_timing 1

# Hold the east end of the point pins' landing strip to 40% in global placement, because 2,200 hold buffers of the
# ingress filled x 100 to 150 um there and were the second place of the router's last violations (run t9). A strip
# along all the pins raised the band's density from 61% to 66% (first placement of run t10).
set point_strip_width 60.0
set point_strip_depth 12.0
set point_strip_density 40

# Pad the root table's read multiplexer cells by a site on each side, because at 3.8 cells and 28 pins per square
# micron they were the first place of the router's last violations (runs t8 and t9)
set placement_padding {{OA33x2_ASAP7_75t_L OR3x1_ASAP7_75t_L AND4x1_ASAP7_75t_L AND5x1_ASAP7_75t_L} 1}

# Put the slice stations beside their pins and build the scan enable tree before repair and legalization
set place_scripts {flow/cfa/stations.tcl flow/cfa/scan_enable.tcl}

# The core counts the four slices, so it starts near 85% although the band itself is about half full
set repair_max_utilization 95

# Scan chains of the top's own flops, since the slices' chains pass straight through to their ports
set scan_chains 12

# Global routing
# Leave the vertical layers whole as in the slice, since the record store's pins leave on M4 as the slice's macros' do
set route_adjustments {M2 0.1 M3 0 M4 0.1 M5 0 M6 0.1 M7 0}

# Where the root table's read multiplexers pack over 20 signal pins per square micron (x 20 to 60 um in the band),
# hold back half of M2 and 40% of M3, because there the detailed router's last violations were M2 end-of-line and
# shorts at pin access, 1,600 of 2,249 after five iterations (run t11r)
set dense_pin_adjustments {10.0 20 {M2 0.5 M3 0.4}}

# Route only the repaired nets after repair at global route, because a full route moved the clock nets and left
# -55.1 ps of hold in the egress (run t6). The slice keeps the full route, which gave -4.0 ps of setup and +3.7 ps of
# hold against -24.0 ps and -10.6 ps when incremental (runs s14 and s14g).
set grt_repair_incremental 1

# Balance the tree again on its routed nets, by adding and taking out pads at the region drivers and leaves. On t10's
# global routes the slice pins came 36 ps earlier than estimated and the far east regions about 50 ps later than the
# west ones.
set clock_balance_script flow/cfa/clock_balance.tcl

# Functional output budget of the scan-out ports, and the margin that the ECO stage adds to it for the gap between
# flat timing and the slices' timing views
set scan_out_budget 468
set flat_view_margin 50.0

# Longest top net that a slice output pin drives without a buffer beside the pin, and that buffer
set block_output_reach 50.0
set block_output_buffer BUFx8_ASAP7_75t_L
