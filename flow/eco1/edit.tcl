# ECO 1 netlist and placement edits

# Cells of the new reset path, and the longest wire that one repeater drives
set eco_gate_master AND2x2_ASAP7_75t_SL
set eco_repeater_master BUFx12f_ASAP7_75t_SL
set eco_repeater_reach 90.0

# Rows searched on each side of a cell's aim, and the site width
set eco_row_search 12
set eco_site_width 0.054

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc eco_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "eco1: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc eco_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc eco_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco1: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

# Runs of abutting fillers in each row, the free space of the routed database
proc eco_fill_runs {} {
  set by_row [dict create]
  foreach inst [$::block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set runs [dict create]
  dict for {y fillers} $by_row {
    set row_runs {}
    set start -1
    set end -1
    set names {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x0 x1 name
      if {$x0 == $end} {
        set end $x1
        lappend names $name
        continue
      }
      if {$start >= 0} {
        lappend row_runs [list $start $end $names]
      }
      set start $x0
      set end $x1
      set names [list $name]
    }
    if {$start >= 0} {
      lappend row_runs [list $start $end $names]
    }
    dict set runs $y $row_runs
  }
  return $runs
}

# Place a new cell in the free run nearest its aim, taking out only the fillers under it
proc eco_place {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set site [expr {round($::eco_site_width * $::units)}]
  set aim_x [expr {round($x * $::units - $width / 2.0)}]
  set aim_y [expr {round($y * $::units)}]
  set best {}
  foreach row [$::block getRows] {
    set row_y [[$row getBBox] yMin]
    set row_height [[$row getBBox] dy]
    if {abs($row_y - $aim_y) > $::eco_row_search * $row_height} continue
    if {![dict exists $::eco_runs $row_y]} continue
    set row_x [[$row getBBox] xMin]
    foreach run [dict get $::eco_runs $row_y] {
      lassign $run start end names
      if {$end - $start < $width} continue
      set origin [expr {min(max($aim_x, $start), $end - $width)}]
      set origin [expr {$row_x + (($origin - $row_x + $site - 1) / $site) * $site}]
      if {$origin + $width > $end} {
        set origin [expr {$origin - $site}]
      }
      if {$origin < $start} continue
      set cost [expr {abs($origin - $aim_x) + abs($row_y - $aim_y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $origin $row_y [$row getOrient] $names]
      }
    }
  }
  if {![llength $best]} {
    error "eco1: no free run for [$inst getName] within $::eco_row_search rows of ($x, $y)"
  }
  lassign $best cost origin row_y orient names

  # Take out the fillers that the cell covers
  foreach name $names {
    set filler [$::block findInst $name]
    set box [$filler getBBox]
    if {[$box xMax] <= $origin || [$box xMin] >= $origin + $width} continue
    lappend ::eco_removed_fillers $name
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $origin $row_y
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells [$inst getName]
  set ::eco_runs [eco_fill_runs]
  puts [format "eco1: %s placed at (%.3f, %.3f) %s, aim (%.1f, %.1f)" [$inst getName] \
    [expr {double($origin) / $::units}] [expr {double($row_y) / $::units}] $orient $x $y]
}

set eco_removed_fillers {}
set eco_new_cells {}
set eco_changed_nets {}

# Find the rst_n pin and its net. The new path starts there, beside the port buffer, because the port buffer is a
# BUFx2 that also drives the 114 um net to rst_n_q and gave the first repeater a 118 ps slew at placement.
set reset_port [$block findBTerm rst_n]
if {$reset_port eq "NULL"} {
  error "eco1: no port rst_n"
}
set reset_net [$reset_port getNet]
set port_loads [lmap iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
if {[llength $port_loads] != 1} {
  error "eco1: rst_n drives [llength $port_loads] cells, not its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
puts "eco1: rst_n drives its port buffer [$port_buffer getName]"

# Follow ob_tvalid back from its port through buffers and inverters to its register
set net [[$block findBTerm ob_tvalid] getNet]
while 1 {
  set driver [[eco_driver $net] getInst]
  if {[[$driver getMaster] isSequential]} break
  set inputs [eco_signal_inputs $driver]
  if {[llength $inputs] != 1} {
    error "eco1: ob_tvalid passes [$driver getName] ([[$driver getMaster] getName]), which is no buffer or inverter"
  }
  set net [[lindex $inputs 0] getNet]
}
set register $driver
if {![string match {ob_tvalid*} [$register getName]]} {
  error "eco1: ob_tvalid comes from [$register getName], not from its own register"
}
set data_pin [$register findITerm D]
set next_net [$data_pin getNet]
puts "eco1: ob_tvalid register [$register getName] ([[$register getMaster] getName]), next state [$next_net getName]"

# Gate the next state with the pin's reset in front of D
set db [ord::get_db]
set gate [odb::dbInst_create $block [$db findMaster $eco_gate_master] eco1_tvalid_reset]
set gated_net [odb::dbNet_create $block eco1_tvalid_next]
$data_pin disconnect
[$gate findITerm A] connect $next_net
[$gate findITerm Y] connect $gated_net
$data_pin connect $gated_net
lappend eco_changed_nets [$next_net getName] [$gated_net getName]

# Repeat the reset from the pin to the gate, one repeater beside the port buffer and one every reach
set eco_runs [eco_fill_runs]
lassign [eco_xy $data_pin] sink_x sink_y
eco_place $gate $sink_x $sink_y
lassign [eco_xy [$gate findITerm B]] sink_x sink_y
set pin_box [$reset_port getBBox]
set source_x [expr {double([$pin_box xMax]) / $units}]
set source_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set distance [expr {abs($sink_x - $source_x) + abs($sink_y - $source_y)}]
set segments [expr {max(1, int(ceil($distance / $eco_repeater_reach)))}]
puts [format "eco1: %.1f um from the pin to the gate, %d repeaters" $distance $segments]
set drive_net $reset_net
lappend eco_changed_nets [$reset_net getName]
for {set index 0} {$index < $segments} {incr index} {
  set fraction [expr {double($index) / $segments}]
  set repeater [odb::dbInst_create $block [$db findMaster $eco_repeater_master] eco1_reset_repeater_$index]
  set repeated_net [odb::dbNet_create $block eco1_reset_$index]
  [$repeater findITerm A] connect $drive_net
  [$repeater findITerm Y] connect $repeated_net
  eco_place $repeater [expr {$source_x + $fraction * ($sink_x - $source_x)}] \
    [expr {$source_y + $fraction * ($sink_y - $source_y)}]
  lappend eco_changed_nets [$repeated_net getName]
  set drive_net $repeated_net
}
[$gate findITerm B] connect $drive_net

# Connect the new cells to the supplies
global_connect
puts "eco1: [llength $eco_new_cells] cells added, [llength $eco_removed_fillers] fillers taken out,\
  [llength $eco_changed_nets] nets to route"
