# Spare groups placed on a level's signed-off database

source flow/lib/flow.tcl
set start_db $::env(SPARE_START)
set build_dir build/${design}_eco2
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $start_db
read_corners {SS FF}
apply_dont_use
set_platform_rc
source flow/eco2/spares.tcl
spare_add_groups $design
check_placement

# Record the groups for the route stage and the sign-off's frozen check
set channel [open $report_dir/1_place.rpt w]
puts $channel "${design}_eco2 1_place from $start_db"
puts $channel "groups [llength $spare_points]"
puts $channel "cells added [llength $spare_new_cells]"
puts $channel "fillers taken out [llength $spare_removed_fillers]"
puts $channel "tie nets [llength $spare_new_nets]"
set index 0
foreach point $spare_points {
  puts $channel [format "group %s%02d %.3f %.3f" $spare_prefix $index {*}$point]
  incr index
}
foreach name $spare_new_cells {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] x y
  puts $channel [format "new %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [expr {double($x) / $units}] \
    [expr {double($y) / $units}] [$inst getOrient]]
}
close $channel
write_db $build_dir/1_place.odb
