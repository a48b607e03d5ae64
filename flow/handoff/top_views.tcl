# Top abstract and timing model for the hand-off, one corner a session

source flow/lib/flow.tcl

set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)/$design
file mkdir $out_dir

# Read the release's final files, which keep the stage's names in their own folder
set build_dir $::env(HANDOFF_BUILD_DIR)
foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef] {
  if {![file readable $file]} {
    error "handoff: missing $file"
  }
}
load_stage 6_final $corner
puts "handoff: $design $build_dir/6_final.odb at $corner, slice views $slice_views"

# Time the routed top on its extracted parasitics, with the slice's timing model of the same corner
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints func
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
puts "handoff: wrote $out_dir/${design}_$corner.lib"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "handoff: wrote $out_dir/$design.lef"
}
