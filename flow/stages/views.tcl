# Abstract and timing model of a hardened block, one corner a session

source flow/lib/flow.tcl

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $build_dir/$::env(VIEW_DIR)
}
file mkdir $view_dir

load_stage $::env(VIEW_STAGE) $corner
if {[info exists ::env(VIEW_CLOCK_TREE)] && $::env(VIEW_CLOCK_TREE)} {
  set ::clock_tree_built 1
}

# Leave the clock undriven, because write_timing_model would count the driver into every arc
set ::timing_model_view 1

# A routed stage is timed on its extracted parasitics and a globally routed one on its routes, both set before the
# constraints because the port budgets count from the clock arrivals
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  read_constraints func
} elseif {[info exists ::env(VIEW_GLOBAL_ROUTE)] && $::env(VIEW_GLOBAL_ROUTE)} {
  estimate_parasitics -global_routing
  read_constraints func
} else {
  read_constraints func
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "views: $view_dir/${design}_$corner.lib"

# Write the mean, earliest and latest clock arrival at the block's flip-flops, from its clock pin, for the level
# above to balance against. The timing model gives only the earliest and latest clock pin of any kind, and the
# macros are clocked early on purpose.
set_propagated_clock [all_clocks]
set arrivals [lmap pin [get_pins -hierarchical */CLK] {
  expr {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] ? [get_property $pin arrival_max_rise] : [continue]}
}]
set arrivals [lsort -real $arrivals]
set clock_file $view_dir/${design}_$corner.clock
set channel [open $clock_file w]
puts $channel [format "flops %d mean %.1f earliest %.1f latest %.1f" [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
close $channel
puts "views: $clock_file"

# Write the abstract once, and keep the block below M6, where the top routes over it
if {$corner eq "SS"} {
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*LAYER\s+(M[6-9]|Pad)\s*;} $text line]} {
    error "views: $lef uses a layer above M5: $line"
  }
  puts "views: $lef"
}
