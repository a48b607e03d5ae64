# Timing repair with the clock tree

source flow/lib/flow.tcl

load_stage 4_1_tree {SS FF}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints func
scan_enable_free
set_routing
estimate_parasitics -placement

# Electrical repair, setup in the functional mode, then hold at both corners in both modes
repair_design
scan_enable_low
repair_timing -setup -setup_margin 0 -max_utilization $repair_max_utilization
scan_enable_free
repair_timing -hold -hold_margin 8 -max_utilization $repair_max_utilization

# Run hold repair a second time, because one call stops at its iteration limit with input port paths still short
repair_timing -hold -hold_margin 8 -max_utilization $repair_max_utilization
detailed_placement
check_cells
check_supplies
check_slvt_share

estimate_parasitics -placement
report_stage 4_cts
report_worst_slack -min -digits 1
report_clock_arrivals 4_cts
write_picture 4_cts
save_stage 4_cts
