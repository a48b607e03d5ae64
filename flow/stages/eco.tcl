# Timing ECO on the detailed route

source flow/lib/flow.tcl

load_stage 5_2_route {SS FF}
set_routing
set block [ord::get_db_block]

# Start the list of nets to route again in full, which a session of this stage that the router stopped on a pin
# without access point leaves to the next
set attempt 1
if {[info exists ::env(ECO_ATTEMPT)]} {
  set attempt $::env(ECO_ATTEMPT)
}
set reroute_file $build_dir/5_3_eco.reroute
if {$attempt == 1} {
  file delete $reroute_file
}
set reroute_nets {}
if {[file exists $reroute_file]} {
  set channel [open $reroute_file]
  set reroute_nets [split [string trim [read $channel]] "\n"]
  close $channel
}
puts "eco: session $attempt, [llength $reroute_nets] nets to route again in full"

# Time on the extracted routes, which the extract stage wrote from the same database
set spef $build_dir/5_2_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

# Read the shift mode first. Once a port's net carries SPEF parasitics, the timer keeps the port load of the first
# mode read and ignores a later set_load: read after func, scan_out[21]'s buffer had func's 5 fF and 285.7 ps of slew
# in place of 318.9 ps, so the split passed it by (t14g, t14i). The shift loads (10 fF on every output) are the
# larger in both levels, so the functional repair then sees its output ports a little heavier than they are.
read_constraints shift

# Worst setup and hold of one mode at each corner, with scan_en as that mode holds it
proc report_slacks {label mode} {
  foreach corner {SS FF} {
    foreach {check name} {max setup min hold} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]
      puts [format "eco: %s %s %s %s %.1f ps" $label $mode $corner $name $slack]
    }
  }
}

# Read the functional mode over the shift one, where both are timed. Each mode's SDC sets the same clock,
# case analysis and port delays, so every command replaces its counterpart from the other mode.
report_slacks before shift
read_constraints func
report_slacks before func

# Record every net's pins and every cell's master and place, to find what the repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}
set pins_before [dict create]
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Pad the clock pins of the top's registers that come more than 35 ps before the registers' mean, because the port
# budgets count from that mean and allow 46.85 ps of skew at a port register. In release run r2 three egress
# registers came 47.4 ps early at sign-off (ob_tuser[7] at 380.2 ps against a mean of 427.6 ps), and the same
# register set the skew across both levels at 100.0 ps in flat timing. The slice's own window is left as it is.
if {$design eq "cfa"} {
  set mean [register_mean]
  set padded 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[pin_arrival $inst CLK] < $mean - 35.0} {
      insert_pad [$inst findITerm CLK] clkpad_eco_$padded
      incr padded
    }
  }
  puts [format "eco: %d registers more than 35 ps before the mean of %.1f ps padded" $padded $mean]
}

# Keep repair off the clock tree
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

# Split the loads of each net near or over the slew limit, because repair_design changes no routed net whose
# extracted wire makes the slew: the root table's select nets and the bin bounds to the far slices reached 0.37 ns
# there (run t14, 31 nets found and none changed). The farther half of the loads gets a buffer at its centre, and a
# driver of one load a stronger cell. Both modes are read, since an output port's buffer was 0.2 ps over in shift
# alone (t14f), and the margin covers the difference between this extraction and sign-off's. The split runs ahead of
# repair_design, because after it the port buffer read 285.7 ps in place of 318.9 and was left as it was (t14g).
set setup_margin 5
set hold_margin 3
scan_enable_free
source flow/lib/slew_split.tcl

# Buffer the top's long nets from the slices' output pins beside the pins, because the slices' timing views leave
# out the resistance of the wire inside the slice: flat timing read 475.5 ps of slew, 157.8 ps of wire delay, at
# the first top buffer 141 um from u_slice1's scan_out[2], where the top on the views met the slew limit (t14j)
if {[info exists block_output_reach]} {
  buffer_block_outputs cfa_slice $block_output_buffer $block_output_reach
}

# Look 15 ps further on the top, because the fill that the finish stage adds raises the capacitance of the band's
# long nets after this repair: an INVx1 driving one flip-flop 81 um away went from 22.6 to 25.0 fF and to 324.4 ps
# at sign-off, outside the 10 ps margin (release run r2)
set split_margin $slew_split_margin
if {$design eq "cfa"} {
  set split_margin [expr {$slew_split_margin + 15.0}]
}

# Buffer beside its register every top net near the slew limit that a register drives, ahead of the split. The
# scan flip-flop's QN is the weakest driver in the band, and the split buffers only the farther half of the loads:
# u_station1's label[5] still drove an inverter 52 um away and the split's buffer 78 um away, and read 322.7 ps at
# sign-off (release run r2, second pass), and the other eleven register nets that the split found read up to 301.9 ps.
proc buffer_slow_registers {buffer margin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  utl::redirectStringBegin
  report_check_types -max_slew -max_count 5000
  set slew_report [utl::redirectStringEnd]
  set drivers [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin_name slack]} continue
    if {$slack >= $margin} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        dict set drivers [$db_net getName] [list $net $iterm]
      }
    }
  }

  set buffered 0
  dict for {name entry} $drivers {
    lassign $entry net driver
    set loads {}
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lassign [$driver getAvgXY] found x y
    incr buffered
    incr ::register_outputs
    insert_buffer -buffer_cell $buffer -net $net -load_pins $loads \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name register_output_$::register_outputs -net_name register_output_net_$::register_outputs
  }
  puts "eco: $buffered register outputs within $margin of the slew limit buffered beside the register"
}
if {$design eq "cfa"} {
  set register_outputs 0
  foreach mode {shift func} {
    read_constraints $mode
    scan_enable_free
    buffer_slow_registers $slew_split_buffer $split_margin
  }
}
read_constraints shift
scan_enable_free
split_slow_nets $slew_split_buffer $split_margin
read_constraints func
scan_enable_free
split_slow_nets $slew_split_buffer $split_margin

# Repair slew and capacitance, then setup at SS and hold at SS and FF in the functional mode. A net that the repair
# changes loses its SPEF parasitics and is timed without wire, so the repair reads optimistic: +5.4 ps of setup on
# the slice, against -22.2 ps once rerouted and extracted (run s16e).
repair_design

scan_enable_low

# Repair the top's scan-out ports against their budget plus the gap between flat timing and the slices' timing views.
# Flat timing read u_slice1's chain end to scan_out[17] at -4.7 ps in the functional mode, where the top on the
# views read the same path at +41.4 ps (run t14g). Most of the gap lies in the first top buffer after the slice pin,
# 144.4 ps flat against 76.2 ps on the view.
if {[info exists flat_view_margin]} {
  set scan_out_ports [get_ports {scan_out[*]}]
  set_output_delay {*}[at_mean_arrival clk] -max [expr {$scan_out_budget + $flat_view_margin}] $scan_out_ports

  # Tighten the scan inputs the same way, since the SDC gives them the same budget. Flat timing read scan_in[25]
  # into u_slice3's first hold buffer at -23.1 ps with 150 ps of slew at the slice pin, which the view's scalar
  # setup table does not see (release run r2).
  set scan_in_ports [get_ports {scan_in[*]}]
  set_input_delay {*}[at_mean_arrival clk] -max [expr {$scan_out_budget + $flat_view_margin}] $scan_in_ports
}
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization

# Leave the shift mode's hold misses unrepaired, because on the slice they lie at the input registers' D pins, and
# their 383 buffers in the strip under the pins left the router with 627 violations there after
# 7 iterations (run s16e, first attempt)
foreach net $clock_nets {
  $net setDoNotTouch 0
}
read_constraints func
report_slacks "after repair" func
read_constraints shift
report_slacks "after repair" shift
read_constraints func

# Lock every cell that kept its master, so that legalization moves only new and resized cells
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_cells $name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_cells
check_supplies 0
check_slvt_share

# Find the nets whose pins changed, moved or were resized
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
    lappend moved_cells $name
  }
}
set changed_nets {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $moved_cells} {
      dict set changed_nets $name $net
      break
    }
  }
}
set removed_cells [llength [lmap name [dict keys $cells_before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
puts "eco: [llength $changed_cells] cells new or resized, $removed_cells removed, [llength $moved_cells] changed in place or\
  master, [dict size $changed_nets] nets to route again"

# Route again the nets that the detailed route left in violation against a macro, with the layers above the
# violation kept off the macro's edge. Run s18's last violation was net1115's M5 wire laid along word 2's pin edge,
# whose via came down into the open M4 strip beside the pins. A new guide alone laid it there again (s18f), and with
# only the strip kept clear the via came down just inside it, onto the macro's obstruction (s18g).
source flow/lib/macro_edges.tcl
set route_report $report_dir/5_2_route.rpt
set channel [open $route_report]
set summary [read $channel]
close $channel
if {![regexp {router violations (\d+)} $summary -> route_violations]} {
  error "eco: no router violation count in $route_report"
}
set edge_obstructions {}
if {$route_violations > 0} {
  set violation_report $report_dir/5_2_route_drc.rpt
  if {![file exists $violation_report]} {
    error "eco: no violation report $violation_report for the detailed route's $route_violations violations"
  }
  set edge_violations [macro_edge_violations $violation_report]
  set edge_obstructions [clear_macro_edges $edge_violations $signal_layers $macro_edge_keepout 0.0 1000.0]
  puts "eco: [llength $edge_violations] violations against macros, [llength $edge_obstructions] edge obstructions"
}

# Destroy the changed nets' wires, so that the routers take them as new
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name to route again is not found"
  }
  dict set changed_nets $name $net
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the changed nets globally, then in detail around the wires kept
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
set iterations $route_iterations
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}

# Run the stage again in a new session when the router stops on a pin without access point (DRT-1231), with that
# pin's net added to the nets routed in full. The top's ECO on the release rehearsal's route stopped so on an
# untouched flip-flop's SE pin. A second detailed_route in the same session kept the first one's state and stayed at
# 1,463 violations.
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} "$route_log $message"]
  if {![llength $blocked] || $attempt >= 3} {
    error "eco: detailed route failed in session $attempt: $message"
  }
  foreach {line pin} $blocked {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: cell $inst_name of the blocked pin $pin is not found"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    lappend reroute_nets [$net getName]
    puts "eco: pin $pin has no access point, its net [$net getName] is routed again in full in session [expr {$attempt + 1}]"
  }
  set channel [open $reroute_file w]
  puts $channel [join [lsort -unique $reroute_nets] "\n"]
  close $channel
  set ::env(ECO_ATTEMPT) [expr {$attempt + 1}]
  exec openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
  exit 0
}
set violations [detailed_route_num_drvs]

# Take the edge obstructions out again, and leave out of the count the violations against them alone, since those
# go with them
foreach obstruction $edge_obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {[llength $edge_obstructions] && [file exists $report_dir/5_3_eco_drc.rpt]} {
  set channel [open $report_dir/5_3_eco_drc.rpt]
  set against 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:} $line] && [string match "*obstruction:*" $line]} {
      incr against
    }
  }
  close $channel
  puts "eco: $against of $violations violations lie against the edge obstructions alone"
  set violations [expr {$violations - $against}]
}

set antenna_nets [check_antennas -report_file $report_dir/5_3_eco_antennas.rpt]
if {$antenna_nets} {
  error "eco: $antenna_nets nets break antenna rules"
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

set channel [open $report_dir/5_3_eco.rpt w]
puts $channel "$design 5_3_eco"
puts $channel "cells new or resized [llength $changed_cells]"
puts $channel "cells removed $removed_cells"
puts $channel "nets routed again [dict size $changed_nets]"
puts $channel "router violations $violations"
close $channel
puts "eco: $violations violations left by the router"
report_design_area
save_stage 5_3_eco
