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

    # Loads by distance from the driver
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {[get_property $pin direction] eq "output"} {
        set driver [list $x $y]
        set driver_pin $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend loads [list $pin $x $y]
      }
    }
    if {$driver eq ""} continue

    # Give a net with one load a stronger driver instead, if its cell has one of the next drive up
    if {[llength $loads] < 2} {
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
