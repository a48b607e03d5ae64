# Spare flip-flops and clock gates through the clock-tree steps

# A spare's clock pin is tied low and has no arrival. The registers' mean leaves such pins out, a tied clock pin
# counts at that mean wherever one register is compared with it, and no step puts a pad on a spare's pin.
if {[info commands released_register_mean] eq ""} {
  rename register_mean released_register_mean
  rename pin_arrival released_pin_arrival
  rename insert_pad released_insert_pad
}

proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_arrival {inst pin} {
  set arrival [released_pin_arrival $inst $pin]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    return $arrival
  }
  return [register_mean]
}

proc insert_pad {iterm name} {
  if {$iterm eq "NULL" || [string match spare_* [[$iterm getInst] getName]]} {
    return
  }
  released_insert_pad $iterm $name
}


# The released gate steps read every ICG's gated net, and a spare's output is open. Each spare gate gets a gated
# net of its own with no load for those steps, which then neither copy nor move it, and it gets its release 1.2
# type back after sizing. The nets go again once the gates are centred. A cell marked do-not-touch takes no new
# connection, so the mark is lifted for those steps.
if {[info commands released_copy_clock_gates] eq ""} {
  rename copy_clock_gates released_copy_clock_gates
  rename size_clock_gates released_size_clock_gates
  rename centre_clock_gates released_centre_clock_gates
}

proc spare_gates {} {
  set block [ord::get_db_block]
  return [lmap inst [$block getInsts] {
    if {![string match spare_*_gate [$inst getName]]} continue
    set inst
  }]
}

proc copy_clock_gates {args} {
  set block [ord::get_db_block]
  foreach inst [spare_gates] {
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block [$inst getName]_open]
    [$inst findITerm GCLK] connect $net
  }
  released_copy_clock_gates {*}$args
}

proc size_clock_gates {args} {
  set masters [lmap inst [spare_gates] {[$inst getMaster] getName}]
  released_size_clock_gates {*}$args
  set db [ord::get_db]
  foreach inst [spare_gates] master $masters {
    $inst swapMaster [$db findMaster $master]
  }
}

proc centre_clock_gates {args} {
  released_centre_clock_gates {*}$args
  foreach inst [spare_gates] {
    set iterm [$inst findITerm GCLK]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
    $inst setDoNotTouch 1
  }
}

# The stage reports' clock arrivals leave the spares' tied clock pins out, which would give a mean of -inf
if {[info commands released_report_clock_arrivals] eq ""} {
  rename report_clock_arrivals released_report_clock_arrivals
}

proc report_clock_arrivals {stage} {
  set offsets {}
  foreach {master file} $::clock_block_views {
    dict set offsets $master [lindex [block_clock $file] 0]
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match spare_* [get_full_name $cell]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
      error "report_clock_arrivals: no clock arrival at [get_full_name $pin]"
    }
    if {[dict exists $offsets $master]} {
      set arrival [expr {$arrival + [dict get $offsets $master]}]
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set times [lmap entry $arrivals {lindex $entry 0}]
  set lines [list [format "late clock arrival at %d sinks: mean %.1f, spread %.1f (spares left out)" \
    [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {[lindex $times end] - [lindex $times 0]}]]]
  lappend lines [format "  earliest %.1f at %s" {*}[lindex $arrivals 0]]
  lappend lines [format "  latest %.1f at %s" {*}[lindex $arrivals end]]
  set channel [open $::report_dir/$stage.rpt a]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
