# Global route

source flow/lib/flow.tcl

load_stage 4_2_balance {SS FF}
set ::clock_tree_built 1
read_constraints func
set_routing

# Keep back capacity for the detailed router
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Hold back more of the lower layers in the bins where the cells' signal pins are densest, so that the nets passing
# over them go up and the detailed router keeps room for pin access there. A block without the setting skips this.
if {[info exists dense_pin_adjustments]} {
  lassign $dense_pin_adjustments bin_size pin_limit layer_adjustments
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set bin [list [expr {int($x / ($bin_size * $units))}] [expr {int($y / ($bin_size * $units))}]]
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    dict incr pins $bin $count
  }
  set dense 0
  dict for {bin count} $pins {
    if {$count < $pin_limit * $bin_size * $bin_size} continue
    lassign $bin column row
    set box [list [expr {$column * $bin_size}] [expr {$row * $bin_size}] \
      [expr {($column + 1) * $bin_size}] [expr {($row + 1) * $bin_size}]]
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
    puts [format "global_route: %d signal pins in %s um, lower layers held back" $count $box]
    incr dense
  }
  puts "global_route: $dense bins of $bin_size um over $pin_limit signal pins per square micron"
}

# Route, stopping with an error on any overflow left. The detailed router's pin access is left to detailed routing,
# because after the clock pads repair_timing crashed in it (signal 11 in FlexPA, from updateDirtyRoutes).
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose

# Keep repair off the clock tree, whose long nets repair_design would otherwise buffer after the tree was balanced
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

# Repair slew, capacitance and fanout with a margin, since extraction comes out above the global-route estimate, then
# setup in the functional mode and hold in both. A block may set a wider slew margin, a setup margin, and repair
# once more after timing repair, whose resizing can leave a slow edge behind.
if {![info exists grt_slew_margin]} {
  set grt_slew_margin 20
}
if {![info exists grt_repair_design_last]} {
  set grt_repair_design_last 0
}
if {![info exists grt_setup_margin]} {
  set grt_setup_margin 0
}
if {![info exists grt_repair_after_route]} {
  set grt_repair_after_route 0
}
estimate_parasitics -global_routing
if {$grt_repair_incremental} {
  global_route -start_incremental
}
scan_enable_free
repair_design -slew_margin $grt_slew_margin -cap_margin 10
scan_enable_low
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $repair_max_utilization
scan_enable_free

repair_timing -hold -hold_margin 8 -max_utilization $repair_max_utilization
if {$grt_repair_design_last} {
  repair_design -slew_margin $grt_slew_margin -cap_margin 10
}
buffer_bare_ports BUFx2_ASAP7_75t_L
foreach net $clock_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_cells
check_supplies 0
check_slvt_share

# Route the repaired nets again, or everything
if {$grt_repair_incremental} {
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repaired.rpt
} else {
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_grt_congestion_repaired.rpt -verbose
}

# Repair setup and hold once more on the new routes, whose detours moved the slack by up to 27 ps against the
# routes that the first repair saw (run s18c), and route only the changed nets
if {$grt_repair_after_route} {
  foreach net $clock_nets {
    $net setDoNotTouch 1
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  scan_enable_low
  repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $repair_max_utilization
  scan_enable_free
  repair_timing -hold -hold_margin 8 -max_utilization $repair_max_utilization
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
  detailed_placement
  check_cells
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_rerepaired.rpt
}

# Check antennas on the global routes
set antenna_nets [check_antennas -report_file $report_dir/5_1_grt_antennas.rpt]
if {$antenna_nets} {
  error "global_route: $antenna_nets nets break antenna rules"
}

estimate_parasitics -global_routing
report_stage 5_1_grt
report_clock_arrivals 5_1_grt
report_worst_slack -min -digits 1
save_stage 5_1_grt
