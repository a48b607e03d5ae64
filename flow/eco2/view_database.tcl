# Copy of the spare slice without its spares, for the abstract and timing models

source flow/lib/flow.tcl
set build_dir build/${design}_eco2
read_db $build_dir/6_final.odb
source flow/eco2/spares.tcl

# Take out the spares and their tie nets. They have no path to a port and no clock, and the release's view script
# would count each spare flip-flop's missing clock arrival into the mean arrival of the slice's flip-flops.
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
  error "views: no spare cell in $build_dir/6_final.odb"
}
puts "views: $removed spare cells and $nets tie nets left out of the view database"
write_db $build_dir/6_final_views.odb
