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

set lib_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_file

# Give each input pin the cells' slew limit, less the slew that the wire inside the block adds up to its loads.
# The timing model leaves its inputs without a limit, so the top's repair and sign-off passed 374.7 ps at a slice's
# bin-bound pins, which flat timing found at the hold buffers behind them (run t14k). Every kit cell has 320 ps.
set cell_slew_limit 320.0
set block [ord::get_db_block]
set pin_limits [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getNet] eq "NULL"} {
    dict set pin_limits [$bterm getName] $cell_slew_limit
    continue
  }
  set port [get_ports [$bterm getName]]
  set port_slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  set added 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set added [expr {max($added, $slew - $port_slew)}]
  }
  dict set pin_limits [$bterm getName] [format %.1f [expr {$cell_slew_limit - ceil($added)}]]
}
set channel [open $lib_file]
set lines [split [read $channel] "\n"]
close $channel
set limited 0
set pin_name ""
set text {}
foreach line $lines {
  lappend text $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set pin_name $name
  } elseif {[regexp {^(\s*)direction\s*:\s*(\w+)\s*;} $line -> indent direction]} {
    if {$pin_name eq "" || $direction ne "input"} {
      set pin_name ""
      continue
    }
    if {![dict exists $pin_limits $pin_name]} {
      set bterm [$block findBTerm $pin_name]
      if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
        set pin_name ""
        continue
      }
      error "views: input pin $pin_name of $lib_file is not an input of the block"
    }
    lappend text "${indent}max_transition : [dict get $pin_limits $pin_name];"
    incr limited
    set pin_name ""
  }
}
if {$limited != [dict size $pin_limits]} {
  error "views: $limited of [dict size $pin_limits] input pins limited in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $text "\n"]
close $channel
set tightest [lindex [lsort -real -stride 2 -index 1 $pin_limits] 1]
puts "views: $lib_file, $limited input pins limited to the cells' $cell_slew_limit ps less the wire inside, tightest $tightest ps"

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
