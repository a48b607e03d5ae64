# Constraints of one mode for the hand-off

source flow/lib/flow.tcl

set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)/$design
file mkdir $out_dir

# Read the release's final files, which keep the stage's names in their own folder
set build_dir $::env(HANDOFF_BUILD_DIR)
foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef] {
  if {![file readable $file]} {
    error "handoff: missing $file"
  }
}
load_stage 6_final SS
puts "handoff: $design $build_dir/6_final.odb, mode $mode"

# Resolve the budgets against the routed clock tree, so that the written file names its reference pins and needs no
# script of the project
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $mode
write_sdc -digits 3 $out_dir/$design.$mode.sdc
puts "handoff: wrote $out_dir/$design.$mode.sdc"
