# Copy of a slice stage without its spares, for the abstract and timing models

source flow/lib/flow.tcl
set stage $::env(VIEW_SOURCE)
read_db $build_dir/$stage.odb
source flow/eco2/spares.tcl

# Take out the spares and their tie nets. They have no path to a port and no clock, and the view script would count
# each spare flip-flop's missing clock arrival into the mean arrival of the slice's flip-flops.
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
set nets 0
foreach net [$block getNets] {
  if {![string match $spare_prefix* [$net getName]]} continue
  odb::dbNet_destroy $net
  incr nets
}
if {!$removed} {
  error "views: no spare cell in $build_dir/$stage.odb"
}
puts "views: $removed spare cells and $nets tie nets left out of $build_dir/${stage}_views.odb"
write_db $build_dir/${stage}_views.odb
