# Loads split off slow nets

# Put a buffer in front of the farther half of the loads of each signal net that the timer finds within a margin of
# its slew limit, at the centre of those loads, or size up the buffer or inverter that drives a single load, and return how
# many nets were changed
proc split_slow_nets {buffer margin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]

  # Nets with a pin over the limit less the margin at any corner
  utl::redirectStringBegin
  report_check_types -max_slew -max_count 5000
  set slew_report [utl::redirectStringEnd]
  set slow_nets [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin_name slack]} continue
    if {$slack >= $margin} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      error "slew_split: pin $pin_name of the slew report is not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set slow_nets [get_full_name $net] $net
    }
  }

  set split_nets 0
  set resized 0
  dict for {name net} $slow_nets {
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue

    # Loads by distance from the driver. Read the cell pins and ports from the database, because the timer lists an
    # output port as a pin of direction output, which took the port for the driver and left a port buffer 0.2 ps
    # over the limit in shift mode (run t14g).
    set driver ""
    set loads {}
    set port_loads 0
    set db_net [sta::sta_to_db_net $net]
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
        set driver_pin $pin
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $pin $x $y]
      }
    }
    foreach bterm [$db_net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr port_loads
      }
    }
    if {$driver eq ""} continue

    # Give a net with one load a stronger driver instead, if its cell has one of the next drive up. An output port
    # counts as a load here.
    if {[llength $loads] + $port_loads < 2} {
      set cell [get_cells -of_objects $driver_pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV)x(\d+)(.*)$} $master -> kind drive rest]} {
        set stronger [get_lib_cells -quiet */${kind}x[expr {$drive * 2}]$rest]
        if {[llength $stronger]} {
          replace_cell $cell [lindex $stronger 0]
          incr resized
        }
      }
      continue
    }
    lassign $driver driver_x driver_y
    set distances [lmap load $loads {
      lassign $load pin x y
      list $pin [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y
    }]

    # Buffer the farther half at its centre
    set far [lrange [lsort -real -index 1 $distances] [expr {[llength $distances] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set location [list [expr {$sum_x / [llength $far] / $units}] [expr {$sum_y / [llength $far] / $units}]]
    # Name the buffer and its net, since insert_buffer crashes without names here (signal 11 in makeNewInstName)
    incr split_nets
    insert_buffer -buffer_cell $buffer -net $net -load_pins [lmap entry $far {lindex $entry 0}] -location $location \
      -buffer_name slew_split_$split_nets -net_name slew_split_net_$split_nets
  }
  puts "slew_split: [dict size $slow_nets] nets within $margin of the slew limit, $split_nets split, $resized drivers sized up"
  return [expr {$split_nets + $resized}]
}

# Put a buffer beside each output pin of a hardened block whose net reaches farther than reach um, and return how
# many were inserted. The block's timing view drives its output pins without the resistance of the wire inside the
# block, so the top alone never sees such a net as slow.
proc buffer_block_outputs {master buffer reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inserted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set bounds [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        error "buffer_block_outputs: pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
      }

      # Loads and the farthest of them
      set loads {}
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      if {![llength $loads] || [llength [$net getBTerms]] || $far <= $reach * $units} continue

      # Stand the buffer 1.5 um outside the block edge nearest the pin
      set offset [expr {1.5 * $units}]
      set edges [list \
        [list [expr {$pin_x - [$bounds xMin]}] [expr {[$bounds xMin] - $offset}] $pin_y] \
        [list [expr {[$bounds xMax] - $pin_x}] [expr {[$bounds xMax] + $offset}] $pin_y] \
        [list [expr {$pin_y - [$bounds yMin]}] $pin_x [expr {[$bounds yMin] - $offset}]] \
        [list [expr {[$bounds yMax] - $pin_y}] $pin_x [expr {[$bounds yMax] + $offset}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
      set sta_net [get_nets -quiet [$net getName]]
      if {[llength $sta_net] != 1} {
        error "buffer_block_outputs: net [$net getName] is not found by the timer"
      }
      incr inserted
      insert_buffer -buffer_cell $buffer -net $sta_net -load_pins [get_pins $loads] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name block_output_$inserted -net_name block_output_net_$inserted
    }
  }
  puts "block_outputs: $inserted buffers beside the pins of $master"
  return $inserted
}
