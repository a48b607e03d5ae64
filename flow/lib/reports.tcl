# Stage reports

# Count cells by threshold voltage, flops and clock gates
proc cell_counts {} {
  set counts [dict create cells 0 flops 0 gates 0 macros 0 LVT 0 RVT 0 SLVT 0 physical 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts gates
    }
    switch -glob $name {
      *_75t_SL { dict incr counts SLVT }
      *_75t_L { dict incr counts LVT }
      *_75t_R { dict incr counts RVT }
    }
  }
  return $counts
}

# Hold the SLVT share to its cap
proc check_slvt_share {} {
  set counts [cell_counts]
  set share [expr {double([dict get $counts SLVT]) / max(1, [dict get $counts cells])}]
  puts [format "SLVT share %.1f%% of %d cells" [expr {100 * $share}] [dict get $counts cells]]
  if {$share > $::slvt_share_limit} {
    error "SLVT share [format %.3f $share] is over $::slvt_share_limit"
  }
}

# Write cell counts, area and the worst setup paths of the functional mode
proc report_stage {stage} {
  set file $::report_dir/$stage.rpt
  set counts [cell_counts]
  set channel [open $file w]
  puts $channel "$::design $stage"
  dict for {key value} $counts {
    puts $channel [format "%-10s %d" $key $value]
  }
  close $channel

  # Time with scan_en held low, as the functional mode does
  scan_enable_low
  utl::redirectFileAppendBegin $file
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  utl::redirectFileEnd
  puts "report_stage: $file"
  puts "$::design $stage: $counts"
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# Picture of the layout: die, cells by kind, macros, M5 straps and pins, drawn by KLayout
proc write_picture {stage} {
  set block [ord::get_db_block]
  set boxes $::report_dir/$stage.boxes
  set channel [open $boxes w]
  set die [$block getDieArea]
  puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[regexp {^(DFF|SDF)} $name]} {
      set kind flop
    } elseif {[string match ICG* $name]} {
      set kind gate
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        puts $channel "strap [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $channel
  set png $::report_dir/$stage.png
  exec $::env(PYTHON_EXE) $::flow_lib_dir/picture.py $boxes $png >@ stdout 2>@ stderr
}

# Late clock arrival at every register and macro clock pin, leaving out the clock gates. With several corners
# loaded it is the slowest corner's.
proc report_clock_arrivals {stage} {
  set offsets {}
  foreach {master file} $::clock_block_views {
    dict set offsets $master [lindex [block_clock $file] 0]
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
      error "report_clock_arrivals: no clock arrival at [get_full_name $pin]"
    }

    # Count a hardened block's registers at its clock pin plus their mean insertion
    if {[dict exists $offsets $master]} {
      set late [expr {$late + [dict get $offsets $master]}]
    }
    lappend arrivals [list $late [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set lines [list \
    [format "late clock arrival at %d sinks: mean %.1f, spread %.1f" [llength $arrivals] $mean [expr {$last - $first}]] \
    [format "  earliest %.1f at %s" $first $first_pin] \
    [format "  latest %.1f at %s" $last $last_pin]]
  set channel [open $::report_dir/$stage.rpt a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}
