# Detailed route

source flow/lib/flow.tcl

load_stage 5_1_grt
if {![grt::have_routes]} {
  error "route: 5_1_grt holds no global routes"
}

# Route on the signal layers, with the thread count that flow.tcl pins
set_routing
# Stop after route_iterations iterations, because the slice's last few violations took over ten minutes an iteration
# from the 50th on. What is left is reported here and judged by sign-off. ROUTE_ITERATIONS sets fewer for a trial.
set iterations $route_iterations
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1
set violations [detailed_route_num_drvs]

# Check antennas and opens on the routed wires
set antenna_nets [check_antennas -report_file $report_dir/5_2_route_antennas.rpt]
if {$antenna_nets} {
  error "route: $antenna_nets nets break antenna rules"
}
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

set channel [open $report_dir/5_2_route.rpt w]
puts $channel "$design 5_2_route"
puts $channel "router violations $violations"
close $channel
puts "route: $violations violations left by the router"
report_design_area
save_stage 5_2_route
