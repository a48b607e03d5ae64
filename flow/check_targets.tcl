# Floorplan and scan targets

# Usage: BLOCK=<block> TARGET_STAGE=<stage> openroad -exit flow/check_targets.tcl
source flow/lib/flow.tcl

set stage $::env(TARGET_STAGE)
if {![file exists $build_dir/$stage.odb]} {
  error "check_targets: $build_dir/$stage.odb does not exist"
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc verdict {name ok text} {
  if {$ok} {
    puts "check_targets: pass  $name: $text"
  } else {
    puts "check_targets: FAIL  $name: $text"
    incr ::failures
  }
}

# Return the edge that a port's pin touches, or none
proc pin_edge {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$::die yMax]} { lappend edges north }
      if {[$box yMin] <= [$::die yMin]} { lappend edges south }
      if {[$box xMax] >= [$::die xMax]} { lappend edges east }
      if {[$box xMin] <= [$::die xMin]} { lappend edges west }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    return none
  }
  return [lindex $edges 0]
}

proc pin_layer {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Count the signal pins whose centre is off their layer's routing tracks, across the tracks' direction
proc pins_off_track {} {
  set off {}
  foreach bterm [signal_bterms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set grid [$::block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          lappend off [$bterm getName]
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set tracks [$grid getGridX]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set tracks [$grid getGridY]
        }
        if {$centre ni $tracks} {
          lappend off [$bterm getName]
        }
      }
    }
  }
  return $off
}

proc signal_bterms {} {
  set terms {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend terms $bterm
  }
  return $terms
}

# Next scan flop on a chain net, searching through the buffers and inverters that repair put in, and whether the
# net reaches the chain's scan_out port instead
proc chain_step {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [llength $seen] < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list NULL 1]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list $inst 0]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list NULL 0]
}

# Report how many scan flops, chains and ports the block has; trace the chains once they are stitched
proc check_scan {stitched} {
  set flops {}
  set plain 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] 0
    } elseif {[string match DFF* $master]} {
      incr plain
    }
  }
  set count [dict size $flops]
  verdict "scan flops" [expr {$plain == 0 && $count > 0}] "$count scan flops, $plain flops without scan"
  verdict "chain room" [expr {$count <= $::scan_chains * $::max_chain_length}] \
    "$count flops in $::scan_chains chains of at most $::max_chain_length"
  if {!$stitched} {
    return
  }

  # Follow each chain from its scan_in port through SI and QN to its scan_out port
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $count} {
      lassign [chain_step $net "scan_out\[$chain\]"] next ended
      if {$next eq "NULL"} {
        break
      }
      dict incr flops [$next getName]
      incr length
      set net [[$next findITerm QN] getNet]
    }
    verdict "chain $chain" [expr {$ended && $length > 0 && $length <= $::max_chain_length}] \
      "$length flops, [expr {$ended ? {ends} : {does not end}}] at scan_out\[$chain\]"
  }
  set missing 0
  dict for {name seen} $flops {
    if {$seen != 1} {
      incr missing
    }
  }
  verdict "chain cover" [expr {$missing == 0}] "$missing scan flops on no chain or on more than one"
}

# SLVT share of the cells, taps and fill aside
proc check_slvt {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  verdict "SLVT share" [expr {$cells > 0 && $share <= 35.0}] [format "%d of %d cells, %.1f%% (35%% limit)" $slvt $cells $share]
}

# Macro and standard-cell area over the core, as initialize_floorplan counts it
proc utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$::core dx]] * [um [$::core dy]]}]
  return [expr {100.0 * $area / $core_area}]
}

if {$design eq "cfa_slice"} {

  # Starting utilization, 52% at RTL freeze; before the outline is fixed, within 5 points of it
  set percent [utilization]
  verdict "utilization" [expr {abs($percent - 52.0) <= 5.0}] [format "%.1f%% of the core (52%% target)" $percent]

  # Macros: one per record word, along the south edge, in mirrored pairs
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend rams [list [[$inst getBBox] xMin] $inst]
    }
  }
  set rams [lsort -integer -index 0 $rams]
  set words [llength $rams]
  verdict "macro count" [expr {$words > 0 && $words % 2 == 0}] "$words record macros"
  set south_gap 0.0
  set orientations {}
  foreach entry $rams {
    set inst [lindex $entry 1]
    set south_gap [expr {max($south_gap, [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]])}]
    lappend orientations [$inst getOrient]
  }
  verdict "macro edge" [expr {$south_gap <= $macro_halo + 0.5}] [format "record macros within %.2f um of the core's south edge" $south_gap]
  set paired 1
  for {set index 0} {$index < $words} {incr index 2} {
    set pair [lrange $orientations $index [expr {$index + 1}]]
    if {[lsort $pair] ne {MY R0} && [lsort $pair] ne {MX R180}} {
      set paired 0
    }
  }
  verdict "macro orientation" $paired "orientations from west to east: $orientations"

  # Keep-out: no row inside a macro's halo, and once cells are legalized no cell there either
  set halo [expr {round($macro_halo * $units) - 1}]
  set legalized [expr {$stage ni {2_floorplan 3_1_global}}]
  set row_hits 0
  set cell_hits 0
  foreach entry $rams {
    set box [[lindex $entry 1] getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
        incr row_hits
      }
    }
    if {!$legalized} continue
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr cell_hits
      }
    }
  }
  verdict "macro keep-out" [expr {$row_hits == 0 && $cell_hits == 0}] \
    "$row_hits rows and $cell_hits legalized cells inside the ${macro_halo} um halo[expr {$legalized ? {} : {, cells not yet legalized}}]"

  # Pins on the north edge, clock pin at its middle
  set off_edge 0
  set high_layer 0
  foreach bterm [signal_bterms] {
    if {[pin_edge $bterm] ne "north"} {
      incr off_edge
    }
    foreach layer [pin_layer $bterm] {
      if {$layer ni {M4 M5}} {
        incr high_layer
      }
    }
  }
  verdict "pin side" [expr {$off_edge == 0}] "$off_edge signal pins off the north edge"
  verdict "pin layer" [expr {$high_layer == 0}] "$high_layer pins above M5"
  lassign [pin_center [$block findBTerm clk]] clock_x clock_y
  set middle [expr {[um [expr {[$die xMin] + [$die xMax]}]] / 2.0}]
  verdict "clock pin" [expr {abs($clock_x - $middle) <= 2.0 && [pin_edge [$block findBTerm clk]] eq "north"}] \
    [format "clk at x = %.2f um, middle %.2f um" $clock_x $middle]

  # Routing layers
  verdict "routing layers" [expr {[lindex $signal_layers end] eq "M5" && [lindex $clock_layers end] eq "M5"}] \
    "signals $signal_layers, clock $clock_layers"

  check_slvt
  check_scan [expr {$stage ne "2_floorplan"}]

} elseif {$design eq "cfa"} {

  # Outline: 2:1, long side east-west
  set width [um [$die dx]]
  set height [um [$die dy]]
  verdict "aspect" [expr {abs($width / $height - 2.0) <= 0.01}] [format "die %.2f x %.2f um" $width $height]

  # Slices in their corners with their orientations, and the plain channel between the two of each row
  set expected {u_slice0 {R0 west south} u_slice1 {MY east south} u_slice2 {MX west north} u_slice3 {R180 east north}}
  set boxes {}
  dict for {name place} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict "slice $name" 0 "missing"
      continue
    }
    lassign $place orient side_x side_y
    set box [$inst getBBox]
    dict set boxes $name $box
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set at_x [expr {$center_x < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
    set at_y [expr {$center_y < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    verdict "slice $name" [expr {[$inst getOrient] eq $orient && $at_x eq $side_x && $at_y eq $side_y}] \
      "[$inst getOrient] at $at_y$at_x, expected $orient at $side_y$side_x"
  }
  if {[dict size $boxes] == 4} {
    set south [expr {[[dict get $boxes u_slice1] xMin] - [[dict get $boxes u_slice0] xMax]}]
    set north [expr {[[dict get $boxes u_slice3] xMin] - [[dict get $boxes u_slice2] xMax]}]
    set channel [um [expr {max($south, $north)}]]
    verdict "slice channel" [expr {$channel <= 12.0}] [format "%.2f um between the slices of a row (12 um limit)" $channel]
    set band_low [[dict get $boxes u_slice0] yMax]
    set band_high [[dict get $boxes u_slice2] yMin]
    verdict "band" [expr {$band_high > $band_low}] [format "band from %.2f to %.2f um" [um $band_low] [um $band_high]]

    # Record store in two rows inside the band, east of the die's centre line
    set rows {}
    set outside 0
    set rams 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
      incr rams
      set box [$inst getBBox]
      dict set rows [$box yMin] 1
      if {[$box yMin] < $band_low || [$box yMax] > $band_high || [$box xMin] < ([$die xMin] + [$die xMax]) / 2} {
        incr outside
      }
    }
    verdict "record store" [expr {$rams > 0 && $outside == 0 && [dict size $rows] == 2}] \
      "$rams macros in [dict size $rows] rows, $outside outside the band's east half"

    # Record store east of the east slices' pins
    set store_west [$die xMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set store_west [expr {min($store_west, [[$inst getBBox] xMin] - round($macro_halo * $units))}]
      }
    }
    set pins_east [$die xMin]
    foreach name {u_slice1 u_slice3} {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} continue
        set pins_east [expr {max($pins_east, [[$iterm getBBox] xMax])}]
      }
    }
    verdict "store and pins" [expr {$store_west > $pins_east}] \
      [format "record store and its halo from %.2f um, east slices' pins but the clock to %.2f um" [um $store_west] [um $pins_east]]

    # Pins by prefix and edge
    set misplaced {}
    foreach bterm [signal_bterms] {
      set name [$bterm getName]
      set edge [pin_edge $bterm]
      lassign [pin_center $bterm] x y
      set in_band [expr {$y >= [um $band_low] && $y <= [um $band_high]}]
      switch -glob -- $name {
        pt_* { set ok [expr {$edge eq "south" && $x >= 20.0 && $x <= 140.0 && [pin_layer $bterm] eq "M7"}] }
        ob_* { set ok [expr {$edge eq "east" && $in_band && [pin_layer $bterm] eq "M6"}] }
        clk { set ok [expr {($edge eq "south" && $x <= 10.0) || ($edge eq "west" && $y <= 10.0)}] }
        default { set ok [expr {$edge eq "west" && $in_band}] }
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
    verdict "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced: [lrange $misplaced 0 9]"
  }

  # Routing and supply layers
  verdict "routing layers" [expr {[lindex $signal_layers end] eq "M7" && [lindex $clock_layers end] eq "M7"}] \
    "signals $signal_layers, clock $clock_layers"

  check_slvt
  check_scan [expr {$stage ni {2_floorplan}}]

} else {
  error "check_targets: no targets for $design"
}

# Every signal pin on a track of its layer, or the detailed router may find no path to it (DRT-0255)
set off_track [pins_off_track]
verdict "pins on tracks" [expr {[llength $off_track] == 0}] "[llength $off_track] signal pins off their layer's tracks: [lrange $off_track 0 4]"

if {$failures} {
  error "check_targets: $failures targets missed in $design $stage"
}
puts "check_targets: $design $stage meets its floorplan and scan targets"
