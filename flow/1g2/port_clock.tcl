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

# Clock input of a buffer or gate, above the pads in front of it that feed nothing else, and the pads passed. A pad
# that feeds other cells too stays, since a new feed above it would move them as well, or even loop back below them.
proc input_above_pads {inst} {
  set chain [list $inst]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set feed [clock_driver [$input getNet]]
  while {$feed ne "NULL" && [string match clkpad_* [$feed getName]] && [[$input getNet] getITermCount] == 2} {
    lappend chain $feed
    set input [$feed findITerm A]
    set feed [clock_driver [$input getNet]]
  }
  return [list $input $chain]
}

# A leaf drives only flip-flops and clock gates, so no buffer lies below it
proc is_leaf {inst} {
  foreach iterm [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Feed a leaf from the free tree buffer within reach that brings its registers nearest the aim, timed in place for
# the nearest few, and return the net chosen and the error left
proc feed_leaf {inst registers aim reach_um} {
  lassign [input_above_pads $inst] input chain
  if {![is_leaf $inst]} {
    return [list [$input getNet] [expr {abs([group_mean $registers] - $aim)}]]
  }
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

# Group them by the buffer or gate that drives their clock pins
set leaves [dict create]
foreach inst $port_registers {
  dict lappend leaves [[clock_driver [[$inst findITerm CLK] getNet]] getName] $inst
}

# Every leaf: a buffer that drives only flip-flops and clock gates, with the registers behind it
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

# Measure on the global routes of the clock nets, which show a long net's detours that the estimates in place do not
# (in run h3 a leaf of the accumulate loop's launch registers hung 70 um from its driver, 64 ps after the mean once
# extracted, and the top's ob_tdata registers came 48 ps before it on the routes but not in place)
set routed_mean [register_mean]
set late_leaves {}
dict for {name registers} $leaf_groups {
  set late [expr {[group_mean $registers] - $routed_mean}]
  if {[is_leaf [$block findInst $name]] && $late > $port_clock_late_leaves} {
    dict set late_leaves $name $late
  }
}
set port_offsets [dict create]
dict for {name registers} $leaves {
  dict set port_offsets $name [expr {[group_mean $registers] - $routed_mean}]
}
puts [format "port clock: %d port registers on %d leaves, at %.1f ps against the flip-flops' mean of %.1f ps on the routes" \
  [llength $port_registers] [dict size $leaves] [group_mean $port_registers] $routed_mean]
estimate_parasitics -placement
set tree_buffers [free_tree_buffers [[$block findBTerm clk] getNet]]

# Feed each late leaf from nearer the root, aimed at its arrival in place less its lateness on the routes
dict for {name late} $late_leaves {
  set registers [dict get $leaf_groups $name]
  set aim [expr {[group_mean $registers] - $late}]
  lassign [feed_leaf [$block findInst $name] $registers $aim 60.0] net error
  puts [format "port clock: leaf %s %.1f ps late on the routes with %d registers, fed from %s, %.1f ps from its aim" \
    $name $late [llength $registers] [$net getName] $error]
}
puts "port clock: [dict size $late_leaves] late leaves on the routes"

# Pad each leaf whose port registers come early on the routes by more than the margin, by whole pads, and feed each
# one that comes late by more than the margin from nearer the root
set padded 0
set moved 0
dict for {name offset} $port_offsets {
  if {[dict exists $late_leaves $name]} continue
  set registers [dict get $leaves $name]
  set inst [$block findInst $name]
  if {-$offset > $port_clock_margin} {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set count [expr {min(4, int(floor(-$offset / $pad_delay + 0.5)))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_pad $input clkpad_port_$padded
      incr padded
    }
    puts [format "port clock: %s %.1f ps early with %d port registers, %d pads" $name [expr {-$offset}] \
      [llength $registers] $count]
  } elseif {$offset > $port_clock_margin} {
    set aim [expr {[group_mean $registers] - $offset}]
    lassign [feed_leaf $inst $registers $aim 30.0] net error
    puts [format "port clock: %s %.1f ps late with %d port registers, fed from %s, %.1f ps from its aim" $name \
      $offset [llength $registers] [$net getName] $error]
    incr moved
  }
}
estimate_parasitics -placement

# Give a pad of its own to every flip-flop that hangs directly on a buffer with buffers below it, farther than the
# reach of a leaf, so that its clock pin sees a sharp edge. In run h4 the tree builder had put take_hold of word 1 on
# a level-two net that, once its leaves were fed from elsewhere, ran 111 um to that one pin at 86.2 ps of slew (TT).
set lone 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  set driver [clock_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [is_leaf $driver]} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  if {abs($x - $dx) + abs($y - $dy) <= 20.0 * [$block getDbUnitsPerMicron]} continue
  insert_pad $iterm clkpad_lone_$lone
  incr lone
  puts "port clock: [$inst getName] hangs [expr {(abs($x - $dx) + abs($y - $dy)) / [$block getDbUnitsPerMicron]}] um from [$driver getName], one pad beside it"
}
estimate_parasitics -placement

# Move every clock buffer of the slice that lies more than 1.5 um past the last strap of its row, toward the macro
# beside it, to 1 um inside that strap. Such a row end draws its current along the M1 and M2 rails to one via stack.
# In run h6 a macro's clock buffer and a level-two buffer (37 uW each) sat on both sides of one VSS rail, 4.5 um past
# the strap, and dropped 11 mV (1.58%). On h6's final layout with 27 buffers moved so, the flow's own drop analysis
# read 0.64% on VSS against 1.60% as built, and 0.90% with the buffers left 1.5 um past the strap. The legalization
# after this step puts them on free sites.
if {$design eq "cfa_slice"} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {int(1.5 * $units)}]
  set inside [expr {int(1.0 * $units)}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box getDY] > [$box getDX]} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  if {[llength $straps] < 2} {
    error "port clock: no M5 straps found on the supply nets"
  }
  set pulled 0
  foreach inst [$block getInsts] {
    if {![string match clk* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set width [$box getDX]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
      if {$center < [$row_box xMin] || $center > [$row_box xMax]} continue
      set crossing [lmap x $straps {expr {$x >= [$row_box xMin] && $x <= [$row_box xMax] ? $x : [continue]}}]
      if {$crossing eq ""} break
      set first [lindex $crossing 0]
      set last [lindex $crossing end]
      set x [$box xMin]
      if {$center > $last + $reach} {
        set x [expr {$last - $inside - $width / 2}]
      } elseif {$center < $first - $reach} {
        set x [expr {$first + $inside - $width / 2}]
      } else {
        break
      }
      puts [format "port clock: %s %.2f um past the last strap of its row, moved to %.2f um" [$inst getName] \
        [expr {max($center - $last, $first - $center) / double($units)}] [expr {$x / double($units)}]]
      $inst setLocation $x [$box yMin]
      incr pulled
      break
    }
  }
  puts "port clock: $pulled clock buffers moved to 1 um inside the last strap of their rows"
}

# Every flip-flop must still have a clock arrival, which a feed from below its own leaf would take away
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set arrival [released_pin_arrival $inst CLK]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
    error "port clock: no clock arrival at [$inst getName] after the moves"
  }
}
puts [format "port clock: %d pads, %d port leaves fed again" $padded $moved]
