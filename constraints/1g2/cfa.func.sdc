# cfa functional mode, 1.2 GHz grade

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The record-store macro has a typical view only, so its delays get 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Scan enable is held low in functional operation, which selects the data inputs of every scan flip-flop.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports pt_tready]
set_load 10 [get_ports {ob_tvalid ob_tlast ob_tdata[*] ob_tuser[*]}]
set_load 5 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Point stream from the DMA
set point_in [get_ports {pt_tvalid pt_tdata[*]}]
set_input_delay {*}$outside -max 375 $point_in
set_input_delay {*}$outside -min 0 $point_in
set_output_delay {*}$outside -max 375 [get_ports pt_tready]
set_output_delay {*}$outside -min 0 [get_ports pt_tready]

# Obstacle stream to the NoC bridge
set obstacle_out [get_ports {ob_tvalid ob_tlast ob_tdata[*] ob_tuser[*]}]
set_input_delay {*}$outside -max 470 [get_ports ob_tready]
set_input_delay {*}$outside -min 0 [get_ports ob_tready]
set_output_delay {*}$outside -max 470 $obstacle_out
set_output_delay {*}$outside -min 0 $obstacle_out

# Reset and test
set control_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 468 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 468 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
