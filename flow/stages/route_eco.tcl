# Reroute the nets at the router's last violations

source flow/lib/flow.tcl

load_stage 5_2_route
set_routing
set block [ord::get_db_block]

# Collect the signal nets that the router's final report names
set report $report_dir/5_2_route_drc.rpt
if {![file readable $report]} {
  error "route_eco: $report is missing"
}
set channel [open $report]
set text [read $channel]
close $channel
set markers [llength [regexp -all -inline {violation type:} $text]]
set nets {}
foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route_eco: net $name of $report is not in the design"
  }
  if {[$net isSpecial] || $net in $nets} continue
  lappend nets $net
}

# Destroy their wires and route again from the global routes, since the router kept circling the same
# shapes over its last iterations
if {$markers} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route_eco: wires of [llength $nets] nets destroyed at $markers violations"
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  puts "route_eco: no violation to repair"
  set violations 0
}

set antenna_nets [check_antennas -report_file $report_dir/5_3_eco_antennas.rpt]
if {$antenna_nets} {
  error "route_eco: $antenna_nets nets break antenna rules"
}
if {![design_is_routed]} {
  error "route_eco: some nets are not routed"
}

# Keep the detailed route as it was unless the reroute left fewer violations
set channel [open $report_dir/5_3_eco.rpt w]
puts $channel "$design 5_3_eco"
if {$markers && $violations < $markers} {
  puts $channel "router violations $violations after rerouting [llength $nets] nets at $markers"
  save_stage 5_3_eco
  puts "route_eco: $violations violations left by the router, against $markers before"
} else {
  puts $channel "router violations $markers, the detailed route kept"
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  puts "route_eco: the detailed route kept with $markers violations, the reroute left $violations"
}
close $channel
