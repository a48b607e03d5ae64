# Clock balance of the grade at the port registers

set block [ord::get_db_block]

# Balance the level's tree as released, then time it in place
eval $port_clock_balance
estimate_parasitics -placement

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

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_mean {registers} {
  return [expr {[tcl::mathop::+ {*}[lmap inst $registers {pin_arrival $inst CLK}]] / [llength $registers]}]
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
  [llength $port_registers] [dict size $leaves] [port_mean $port_registers] $mean]

# Pad each leaf whose port registers come early by more than the margin, by whole pads
set padded 0
dict for {name registers} $leaves {
  set early [expr {$mean - [port_mean $registers]}]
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

# Feed each leaf whose port registers come late by more than the margin from the free tree buffer within reach that
# brings them nearest the mean, timed in place for the nearest few. Pads in front of the leaf stay in front of it.
set tree_buffers [free_tree_buffers [[$block findBTerm clk] getNet]]
set reach [expr {30.0 * [$block getDbUnitsPerMicron]}]
set moved 0
dict for {name registers} $leaves {
  set late [expr {[port_mean $registers] - $mean}]
  if {$late <= $port_clock_margin} continue
  set inst [$block findInst $name]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]

  # Start above any pads in front of the leaf, which can then feed no other input of the chain
  set chain [list $inst]
  set feed [clock_driver [$input getNet]]
  while {$feed ne "NULL" && [string match clkpad_* [$feed getName]]} {
    lappend chain $feed
    set input [$feed findITerm A]
    set feed [clock_driver [$input getNet]]
  }

  lassign [$inst getLocation] x y
  set nearby {}
  foreach buffer $tree_buffers {
    if {$buffer in $chain || [[$buffer findITerm Y] getNet] eq [$input getNet]} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance <= $reach} {
      lappend nearby [list $distance $buffer]
    }
  }
  set best_net [$input getNet]
  set best_error [expr {abs($late)}]
  foreach entry [lrange [lsort -integer -index 0 $nearby] 0 7] {
    set net [[[lindex $entry 1] findITerm Y] getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([port_mean $registers] - $mean)}]
    if {$error < $best_error} {
      set best_net $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best_net
  estimate_parasitics -placement
  puts [format "port clock: %s %.1f ps late with %d port registers, fed from %s, now %.1f ps from the mean" $name \
    $late [llength $registers] [$best_net getName] $best_error]
  incr moved
}
foreach inst $port_registers {
  set arrival [released_pin_arrival $inst CLK]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
    error "port clock: no clock arrival at [$inst getName] after the moves"
  }
}
puts [format "port clock: %d pads, %d leaves fed again, port registers at %.1f ps against the mean of %.1f ps" $padded \
  $moved [port_mean $port_registers] [register_mean]]
