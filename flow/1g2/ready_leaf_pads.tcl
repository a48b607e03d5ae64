# Hold pads on the leaves of the ready select

# Once the balance clocks the egress at the flip-flops' mean, most of the select's own paths from ob_tready come
# under the hold repair's margin at FF (down to -2.5 ps in trial h10), while keeping 41 ps of setup or more. Hold
# repair at global route then buffered the port's net once for all of them, and the port missed setup by 68 ps.
# Each such path is padded here on its own leaf, until its hold slack at SS reaches the target. The balance loads
# the slow corner alone, and there the hold slack ranks the paths as at FF (36.5 ps at SS for -2.5 ps at FF, and
# 65.8 ps for +14.0 ps, trial h10's balance).
set leaf_port [get_ports ob_tready]
set leaf_pads {}
set leaf_short {}
set leaf_kept {}
estimate_parasitics -placement

# Take every register whose hold slack from the port is under the target
foreach path_end [find_timing_paths -from $leaf_port -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -slack_max $ready_leaf_target] {
  dict set leaf_short [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
if {[dict size $leaf_short] > $ready_leaf_endpoint_limit} {
  error "ready leaf pads: [dict size $leaf_short] ob_tready paths under $ready_leaf_target ps of hold, more than\
    $ready_leaf_endpoint_limit"
}

# Pad each in front of the cell input on its path with the most setup slack through it, nearest the endpoint among
# equals, one pad a pass. A path whose best pin has too little setup slack for a pad is left to hold repair.
for {set pass 1} {$pass <= $ready_leaf_passes} {incr pass} {
  set short_pins {}
  foreach endpoint [dict keys $leaf_short] {
    if {$endpoint in $leaf_kept} continue
    set path_end [find_timing_paths -from $leaf_port -to [get_pins $endpoint] -path_delay min -slack_max 1e6]
    set hold [get_property $path_end slack]
    if {$hold >= $ready_leaf_target} continue
    set path_pins [lmap path_pin [[$path_end path] pins] {get_full_name $path_pin}]
    set pin {}
    foreach name $path_pins {
      if {[string first / $name] < 0 || [get_property [get_pins $name] direction] ne "input"} continue
      set slack [get_property [get_pins $name] slack_max]
      if {![llength $pin] || $slack > $pin_slack} {
        set pin $name
        set pin_slack $slack
      }
    }
    if {![llength $pin]} {
      error "ready leaf pads: no cell input on the path to $endpoint"
    }
    if {$pin_slack < $ready_leaf_setup_floor} {
      lappend leaf_kept $endpoint
      puts [format "ready leaf pads: %s at %.1f ps of hold kept, %.1f ps of setup at %s" $endpoint $hold $pin_slack $pin]
      continue
    }
    if {$pin ni $short_pins} {
      lappend short_pins $pin
    }
  }
  if {![llength $short_pins]} break

  foreach name $short_pins {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set pad ready_leaf_pad_[llength $leaf_pads]
    insert_buffer -buffer_cell $ready_pad_cell -load_pins $pin -buffer_name $pad -net_name ${pad}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend leaf_pads $pad
  }
  estimate_parasitics -placement
  puts "ready leaf pads: pass $pass, [llength $short_pins] pins padded"
}
if {$pass > $ready_leaf_passes} {
  error "ready leaf pads: ob_tready paths still under $ready_leaf_target ps of hold after $ready_leaf_passes passes"
}

# Report the hold and setup slack of the padded paths
set worst_hold 1e6
set worst_setup 1e6
foreach endpoint [dict keys $leaf_short] {
  set pin [get_pins $endpoint]
  set path_end [find_timing_paths -from $leaf_port -to $pin -path_delay min -slack_max 1e6]
  set worst_hold [expr {min($worst_hold, [get_property $path_end slack])}]
  set path_end [find_timing_paths -from $leaf_port -to $pin -path_delay max -slack_max 1e6]
  set worst_setup [expr {min($worst_setup, [get_property $path_end slack])}]
}
puts [format "ready leaf pads: %d paths under %.1f ps of hold, %d pads, %d kept; now hold %.1f ps and setup %.1f ps at\
  worst (SS)" [dict size $leaf_short] $ready_leaf_target [llength $leaf_pads] [llength $leaf_kept] $worst_hold $worst_setup]
