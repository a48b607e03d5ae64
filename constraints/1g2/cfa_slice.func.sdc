# Slice, functional mode of the 1.2 GHz grade

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test controls
# Hold scan_en low, because the shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the record macros twice as much, because they have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $inputs
set_load 5 [all_outputs]

# Leave the clock undriven when timing models are written, because write_timing_model counts the driver into every arc
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
}

# Port budgets, half a period on each side, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 416 $inputs

# Minimum input delay by driver, the same in both modes because hold does not depend on the period. A top station
# (lane, bin bound, drain request and reset) changes no earlier than its clock-to-output at FF (SDFHx1, 26.8 ps at
# its smallest load, 25 ps after the early derate). The scan ports come straight from the top's pins with nothing in
# between, so they get no credit and the slice repairs their hold itself.
set station_inputs [get_ports {rst_n pt_* cfg_bound* dr_valid dr_label* dr_beat*}]
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 25 $station_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 416 [all_outputs]

# The scan ports take their budget from the flat path. The top's own 468 ps of test budget and about 190 ps of route
# from its west edge to the farthest slice (186.7 ps to u_slice3 in trial h1) leave the slice 145 ps of the period.
set_input_delay {*}$outside -max 660 [get_ports scan_in*]
set_output_delay {*}$outside -max 660 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [all_outputs]
