# ECO 1 placement and timing of the new path

source flow/lib/flow.tcl
set build_dir build/cfa_eco1
set report_dir $build_dir/reports
file mkdir $report_dir

read_db build/cfa/6_final.odb
read_corners {SS FF}
apply_dont_use
set_platform_rc
source flow/eco1/edit.tcl
check_placement

# Time the new path on placement parasitics before any routing
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
set path_report $report_dir/1_place_path.rpt
utl::redirectFileBegin $path_report
foreach corner {SS FF} {
  puts "func $corner, rst_n to the ob_tvalid register"
  report_checks -scenes $corner -path_delay max -through [get_pins eco1_tvalid_reset/B] \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
  report_checks -scenes $corner -path_delay min -through [get_pins eco1_tvalid_reset/B] -digits 1
}
puts "func SS, next state to the ob_tvalid register"
report_checks -scenes SS -path_delay max -through [get_pins eco1_tvalid_reset/A] -digits 1
utl::redirectFileEnd
set slack [get_property [lindex [find_timing_paths -path_delay max -through [get_pins eco1_tvalid_reset/B] -sort_by_slack] 0] slack]
puts [format "eco1: rst_n to ob_tvalid setup slack at placement %.1f ps" $slack]
puts "eco1: path report $path_report"

# Record the edits for the route stage and the sign-off's frozen check
set channel [open $report_dir/1_place.rpt w]
puts $channel "cfa_eco1 1_place"
puts $channel "cells added [llength $eco_new_cells]"
puts $channel "fillers taken out [llength $eco_removed_fillers]"
puts $channel "nets to route [llength $eco_changed_nets]"
puts $channel [format "rst_n to ob_tvalid setup slack at placement %.1f ps" $slack]
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] x y
  puts $channel [format "new %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [expr {double($x) / $units}] \
    [expr {double($y) / $units}] [$inst getOrient]]
}
foreach name $eco_removed_fillers {
  puts $channel "filler $name"
}
foreach name $eco_changed_nets {
  puts $channel "net $name"
}
close $channel
write_db $build_dir/1_place.odb
