# Clock skew and insertion across both levels

# Link, extract and constrain the flat design in the functional mode
set ::env(FLAT_MODE) func
set flat_design_only 1
source flow/flat/flat_timing.tcl

set skew_limit 100.0
set insertion_limit 595.0

# Name the level of a sink: top or the slice instance
proc sink_level {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice]} {
    return $slice
  }
  return top
}

# Take the register clock pins, and every clock pin of the clock gates and macros, since a macro's write clock
# launches no path and is missing from the registers' pins
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
set clocked [get_cells -hierarchical -filter "is_clock_gate == 1" *]
foreach macro $macros {
  lappend clocked {*}[get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
}
foreach pin [get_pins -of_objects $clocked -filter "direction == input && is_clock == 1"] {
  dict set sink_pins [get_full_name $pin] $pin
}

# Tell whether a library cell is a tie cell: no inputs, and only constant outputs
proc tie_cell {lib_cell} {
  set outputs 0
  foreach port [get_lib_pins -of_objects $lib_cell] {
    switch -- [get_property $port direction] {
      input {
        return 0
      }
      output {
        if {[$port function] ni {0 1}} {
          return 0
        }
        incr outputs
      }
    }
  }
  return [expr {$outputs > 0}]
}

# Tell whether a cell is a spare: every input on a net driven by a tie cell, and every output open
proc spare_cell {cell} {
  set pins [dict create]
  foreach pin [get_pins -of_objects $cell] {
    dict set pins [get_property $pin lib_pin_name] $pin
  }
  foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] {
    set name [get_property $port name]
    set net [expr {[dict exists $pins $name] ? [[dict get $pins $name] net] : "NULL"}]
    switch -- [get_property $port direction] {
      input {
        if {$net eq "NULL"} {
          return 0
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {[llength $drivers] != 1 || ![tie_cell [get_lib_cells -of_objects [get_cells -of_objects $drivers]]]} {
          return 0
        }
      }
      output {
        if {$net ne "NULL"} {
          return 0
        }
      }
    }
  }
  return 1
}

# Collect the late clock arrival of every sink, from the clk port
# A spare flip-flop or clock gate has its clock tied low, so it is counted apart instead of failing for the
# missing arrival.
set sinks {}
set spares {}
dict for {name pin} $sink_pins {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {$reference in $macros} {
    set kind macro
  } else {
    set kind flop
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival in {INF -INF}} {
    if {[spare_cell $cell]} {
      lappend spares [list $name $kind]
      continue
    }
    error "clock: no clock arrival at $name ($reference)"
  }
  lappend sinks [list $name [sink_level $name] $kind $arrival [get_property $pin slew_max_rise]]
}
puts "clock: [llength $sinks] sinks, [llength [lsearch -all -index 2 $sinks gate]] of them clock gates"
set spare_note [format "%d spare flip-flops and %d spare clock gates left out, every input tied and output open" \
  [llength [lsearch -all -index 1 $spares flop]] [llength [lsearch -all -index 1 $spares gate]]]
puts "clock: $spare_note"

# Summarize one set of sinks as count, minimum, mean, maximum and the pins at both ends
proc summary {entries} {
  set sorted [lsort -real -index 3 $entries]
  set arrivals [lmap entry $sorted {lindex $entry 3}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [lindex $sorted 0 0] [lindex $sorted end 0]]
}

# Group the registers (flops and macros) by level
set registers [lsearch -all -inline -not -index 2 $sinks gate]
set levels [concat top $slices]
if {[lsort -unique [lmap entry $sinks {lindex $entry 1}]] ne [lsort $levels]} {
  error "clock: sinks found in [lsort -unique [lmap entry $sinks {lindex $entry 1}]], expected $levels"
}
foreach level $levels {
  set level_sinks($level) [lsearch -all -inline -index 1 $registers $level]
  if {![llength $level_sinks($level)]} {
    error "clock: no registers in $level"
  }
}

set lines {}
lappend lines "Corner $corner, mode func, late arrival of the rising edge from the clk port, ps"
lappend lines ""
lappend lines [format "%-10s %-6s %6s %8s %8s %8s" level kind sinks minimum mean maximum]
foreach level $levels {
  foreach kind {flop macro gate} {
    set entries [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $sinks $level] $kind]
    if {![llength $entries]} continue
    lassign [summary $entries] count minimum mean maximum
    lappend lines [format "%-10s %-6s %6d %8.1f %8.1f %8.1f" $level $kind $count $minimum $mean $maximum]
  }
}

# Spread over every register of both levels
lassign [summary $registers] count minimum mean maximum first last
set skew [expr {$maximum - $minimum}]
set insertion $maximum
lappend lines ""
lappend lines [format "registers %d: minimum %.1f, mean %.1f, maximum %.1f" $count $minimum $mean $maximum]
lappend lines [format "  earliest at %s" $first]
lappend lines [format "  latest at %s" $last]
lappend lines [format "global skew %.1f (limit %.0f)" $skew $skew_limit]
lappend lines [format "insertion delay %.1f (limit below %.0f)" $insertion $insertion_limit]
if {[llength $spares]} {
  lappend lines $spare_note
}

# Skew of each slice copy against the top's registers
lassign [summary $level_sinks(top)] - top_minimum top_mean top_maximum
lappend lines ""
lappend lines "Skew of each slice's registers against the top's registers (slice minus top)"
lappend lines [format "%-10s %8s %8s %8s" slice mean least most]
foreach level $levels {
  if {$level eq "top"} continue
  lassign [summary $level_sinks($level)] - slice_minimum slice_mean slice_maximum
  lappend lines [format "%-10s %8.1f %8.1f %8.1f" $level [expr {$slice_mean - $top_mean}] \
    [expr {$slice_minimum - $top_maximum}] [expr {$slice_maximum - $top_minimum}]]
}

# Largest slew at a clock pin of each level
lappend lines ""
lappend lines "Largest slew at a clock pin"
foreach level $levels {
  set entry [lindex [lsort -real -index 4 [lsearch -all -inline -index 1 $sinks $level]] end]
  lappend lines [format "%-10s %8.1f at %s" $level [lindex $entry 4] [lindex $entry 0]]
}

# Arrival and slew at each slice's clock pin, read at the first cells inside the slice
lappend lines ""
lappend lines "Slice clock pins, at the first cells inside each slice"
lappend lines [format "%-10s %8s %8s" slice arrival slew]
set pin_arrivals {}
foreach slice $slices {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    error "clock: no cell inside $slice on its clock pin"
  }
  set arrival [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
  set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
  lappend pin_arrivals $arrival
  lappend lines [format "%-10s %8.1f %8.1f" $slice $arrival $slew]
}
lappend lines [format "slice clock pins within %.1f" \
  [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]]

# Launch and capture skew of the timed register paths through the slice pins
foreach entry $registers {
  set clock_pin([regsub {/[^/]+$} [lindex $entry 0] {}]) [lindex $entry 3]
}
set boundary {}
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    if {[regsub {^.*/} [get_full_name $pin] {}] ni {clk scan_en}} {
      lappend boundary $pin
    }
  }
}
set crossing 0
set worst_skew ""
foreach path_end [find_timing_paths -through $boundary -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 4 -unique_paths_to_endpoint] {
  set launch [regsub {/[^/]+$} [get_full_name [[[$path_end path] start_path] pin]] {}]
  set capture [regsub {/[^/]+$} [get_full_name [$path_end pin]] {}]
  if {![info exists clock_pin($launch)] || ![info exists clock_pin($capture)]} continue
  incr crossing
  set path_skew [expr {$clock_pin($capture) - $clock_pin($launch)}]
  if {$worst_skew eq "" || abs($path_skew) > abs($worst_skew)} {
    set worst_skew $path_skew
    set worst_pair "$launch to $capture"
  }
}
if {!$crossing} {
  error "clock: no timed register path crosses a slice boundary"
}
lappend lines ""
lappend lines [format "largest launch/capture skew (capture minus launch) across a slice boundary %.1f over %d paths" \
  $worst_skew $crossing]
lappend lines "  $worst_pair"

foreach line $lines {
  puts "clock: $line"
}
set report $out_dir/clock_tree_$corner.rpt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "clock: wrote $report"

# Hold both figures to the specification's limits
set failures {}
if {$skew > $skew_limit} {
  lappend failures [format "global skew %.1f ps is over %.0f ps" $skew $skew_limit]
}
if {$insertion >= $insertion_limit} {
  lappend failures [format "insertion delay %.1f ps is not below %.0f ps" $insertion $insertion_limit]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "clock: FAIL $failure"
  }
  error "clock: [llength $failures] failures at corner $corner"
}
puts "clock: PASS at corner $corner"
