# Spare groups placed again inside an incremental route, and their tie nets routed

source flow/lib/flow.tcl
set start_db $::env(SPARE_START)
set build_dir build/${design}_eco2
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $start_db
read_corners {SS FF}
apply_dont_use
set_platform_rc
set_routing

# Start the list of nets to route again in full, which a session that the router stopped on a pin without access
# point leaves to the next
set attempt 1
if {[info exists ::env(SPARE_ATTEMPT)]} {
  set attempt $::env(SPARE_ATTEMPT)
}
set reroute_file $build_dir/2_route.reroute
if {$attempt == 1} {
  file delete $reroute_file
}
set reroute_nets {}
if {[file exists $reroute_file]} {
  set channel [open $reroute_file]
  set reroute_nets [split [string trim [read $channel]] "\n"]
  close $channel
}
puts "spares: route session $attempt, [llength $reroute_nets] untouched nets to route again in full"

# Add the groups again inside the incremental global route, which routes the new tie nets
global_route -start_incremental
source flow/eco2/spares.tcl
spare_add_groups $design
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spares: net $name to route again is not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/2_route_congestion.rpt

# Run the stage again in a new session when the router stops on a pin without access point (DRT-1231), with that
# pin's net routed in full, because a second detailed_route in the same session keeps the first one's state
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report_dir/2_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_iterations \
    -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} "$route_log $message"]
  if {![llength $blocked] || $attempt >= 3} {
    error "spares: detailed route failed in session $attempt: $message"
  }
  foreach {line pin} $blocked {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "spares: cell $inst_name of the blocked pin $pin is not found"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    lappend reroute_nets [$net getName]
    puts "spares: pin $pin has no access point, its net [$net getName] is routed again in full in session [expr {$attempt + 1}]"
  }
  set channel [open $reroute_file w]
  puts $channel [join [lsort -unique $reroute_nets] "\n"]
  close $channel
  set ::env(SPARE_ATTEMPT) [expr {$attempt + 1}]
  exec openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
  exit 0
}
set violations [detailed_route_num_drvs]

set antenna_nets [check_antennas -report_file $report_dir/2_route_antennas.rpt]
if {$antenna_nets} {
  error "spares: $antenna_nets nets break antenna rules"
}
if {![design_is_routed]} {
  error "spares: some nets are not routed"
}
if {$violations > 0} {
  error "spares: $violations violations left by the router"
}

set channel [open $report_dir/2_route.rpt w]
puts $channel "${design}_eco2 2_route"
puts $channel "groups [llength $spare_points]"
puts $channel "cells added [llength $spare_new_cells]"
puts $channel "fillers taken out [llength $spare_removed_fillers]"
puts $channel "tie nets [llength $spare_new_nets]"
puts $channel "nets routed again in full [llength $reroute_nets]"
puts $channel "router violations $violations"
close $channel
puts "spares: $violations violations left by the router, [llength $spare_new_nets] tie nets routed"
write_db $build_dir/2_route.odb
