# Clock balance of the grade at the port registers

set block [ord::get_db_block]

# Balance the level's tree as released
eval $port_clock_balance

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc group_mean {registers} {
  return [expr {[tcl::mathop::+ {*}[lmap inst $registers {pin_arrival $inst CLK}]] / [llength $registers]}]
}

# Clock input of a buffer or gate, above any pads in front of it, and the pads passed
proc input_above_pads {inst} {
  set chain [list $inst]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set feed [clock_driver [$input getNet]]
  while {$feed ne "NULL" && [string match clkpad_* [$feed getName]]} {
    lappend chain $feed
    set input [$feed findITerm A]
    set feed [clock_driver [$input getNet]]
  }
  return [list $input $chain]
}

# Feed a leaf from the free tree buffer within reach that brings its registers nearest the aim, timed in place for
# the nearest few, and return the net chosen and the error left
proc feed_leaf {inst registers aim reach_um} {
  lassign [input_above_pads $inst] input chain
  set reach [expr {$reach_um * [$::block getDbUnitsPerMicron]}]
  lassign [$inst getLocation] x y
  set nearby {}
  foreach buffer $::tree_buffers {
    if {$buffer in $chain || [[$buffer findITerm Y] getNet] eq [$input getNet]} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance <= $reach} {
      lappend nearby [list $distance $buffer]
    }
  }
  set best_net [$input getNet]
  set best_error [expr {abs([group_mean $registers] - $aim)}]
  foreach entry [lrange [lsort -integer -index 0 $nearby] 0 7] {
    set net [[[lindex $entry 1] findITerm Y] getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([group_mean $registers] - $aim)}]
    if {$error < $best_error} {
      set best_net $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best_net
  estimate_parasitics -placement
  return [list $best_net $best_error]
}

# Find the late leaves on the routed clock nets, where a long net shows its detours, and feed each from nearer the
# root. A leaf is a buffer that drives only flip-flops and clock gates, and its registers are those behind it. The
# new feed is timed in place, aimed at the leaf's arrival in place less its lateness on the routes. In run h3 one
# leaf of the accumulate loop's launch registers hung 70 um from its driver, 64 ps after the mean once extracted.
set tree_buffers [free_tree_buffers [[$block findBTerm clk] getNet]]
set leaf_groups [dict create]
if {$port_clock_late_leaves > 0} {
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set driver [clock_driver [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      set driver [clock_driver [[$driver findITerm CLK] getNet]]
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict lappend leaf_groups [$driver getName] $inst
  }
}
set routed_mean [register_mean]
set late_leaves {}
dict for {name registers} $leaf_groups {
  set inst [$block findInst $name]
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  set late [expr {[group_mean $registers] - $routed_mean}]
  if {$leaf && $late > $port_clock_late_leaves} {
    lappend late_leaves $name $late
  }
}
estimate_parasitics -placement
foreach {name late} $late_leaves {
  set registers [dict get $leaf_groups $name]
  set before [group_mean $registers]
  lassign [feed_leaf [$block findInst $name] $registers [expr {$before - $late}] 60.0] net error
  puts [format "port clock: leaf %s %.1f ps late on the routes with %d registers, fed from %s, %.1f ps from its aim" \
    $name $late [llength $registers] [$net getName] $error]
}
puts "port clock: [expr {[llength $late_leaves] / 2}] late leaves on the routes"

# Find the port registers: those that capture from an input or launch to an output through logic alone, the clock
# and test ports aside
proc port_cone {nets forward} {
  set registers [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]]} {
        dict set registers [$inst getName] $inst
        continue
      }
      if {[$master isBlock] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} continue
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $registers
}
set inputs {}
set outputs {}
foreach term [$block getBTerms] {
  if {[$term getNet] eq "NULL" || [regexp {^(clk|scan_.*)$} [$term getName]]} continue
  if {[$term getIoType] eq "INPUT"} {
    lappend inputs [$term getNet]
  } elseif {[$term getIoType] eq "OUTPUT"} {
    lappend outputs [$term getNet]
  }
}
set port_registers [dict values [dict merge [port_cone $inputs 1] [port_cone $outputs 0]]]
if {![llength $port_registers]} {
  error "port clock: no port registers found"
}

# Group them by the buffer or gate that drives their clock pins, and that cell's clock input
set leaves [dict create]
foreach inst $port_registers {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves [[$iterm getInst] getName] $inst
    }
  }
}
set mean [register_mean]
puts [format "port clock: %d port registers on %d leaves, at %.1f ps against the flip-flops' mean of %.1f ps" \
  [llength $port_registers] [dict size $leaves] [group_mean $port_registers] $mean]

# Pad each leaf whose port registers come early by more than the margin, by whole pads
set padded 0
dict for {name registers} $leaves {
  set early [expr {$mean - [group_mean $registers]}]
  if {$early <= $port_clock_margin} continue
  set inst [$block findInst $name]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set count [expr {min(4, int(floor($early / $pad_delay + 0.5)))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_pad $input clkpad_port_$padded
    incr padded
  }
  puts [format "port clock: %s %.1f ps early with %d port registers, %d pads" $name $early [llength $registers] $count]
}
estimate_parasitics -placement

# Feed each leaf whose port registers come late by more than the margin from nearer the root, aimed at the mean
set moved 0
dict for {name registers} $leaves {
  set late [expr {[group_mean $registers] - $mean}]
  if {$late <= $port_clock_margin} continue
  lassign [feed_leaf [$block findInst $name] $registers $mean 30.0] net error
  puts [format "port clock: %s %.1f ps late with %d port registers, fed from %s, now %.1f ps from the mean" $name \
    $late [llength $registers] [$net getName] $error]
  incr moved
}
foreach inst $port_registers {
  set arrival [released_pin_arrival $inst CLK]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
    error "port clock: no clock arrival at [$inst getName] after the moves"
  }
}
puts [format "port clock: %d pads, %d leaves fed again, port registers at %.1f ps against the mean of %.1f ps" $padded \
  $moved [group_mean $port_registers] [register_mean]]
