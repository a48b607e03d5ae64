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
