# Spare groups of release 1.2

# Cells of one group, each with its short name. The flip-flop is the type that every register of the design uses,
# and the AND gate is what its synchronous reset needs in front of D.
set spare_cells {
  inv    INVx2_ASAP7_75t_L
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  aoi21  AOI21x1_ASAP7_75t_L
  oai21  OAI21x1_ASAP7_75t_L
  xnor2  XNOR2x1_ASAP7_75t_L
  and2   AND2x2_ASAP7_75t_L
  buf    BUFx12f_ASAP7_75t_L
  flop   SDFHx1_ASAP7_75t_L
  gate   ICGx3_ASAP7_75t_L
}

# Tie cell of a group, and the most inputs that one tie cell holds
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 12

# Record words of the slice. A fix in the accumulate loop is needed in every word alike, and two words share each
# channel between the record macros, so each word gets a group of its own at the middle (median) of its accumulator
# registers. A group at a word's point never moves.
set spare_word_pattern(cfa_slice) {^g_word\\\[(\d+)\\\]\.u_word\.accumulator}
set spare_word_pattern(cfa) {}

# Tile pitch of the other grid points at each level (x and y, um), over the cells that lie farther than the word reach
# from every word's point, and the fewest such cells that earn a tile a point. Each tile's point starts at the centre
# of gravity of its cells and then moves, a set number of times, to the centre of the box around the cells nearest
# it, which brings the farthest cell closer than the centres of gravity do.
set spare_word_reach 16.0
set spare_pitch(cfa_slice) {28.0 28.0}
set spare_pitch(cfa) {16.0 25.0}
set spare_tile_min_cells 40
set spare_centre_passes 10

# Farthest that a standard cell may lie from the centre of its nearest group, and farthest that a group's cells may
# lie from its grid point (um). The fill runs in the slice's channels are short, so a group there spreads over up to
# 8.5 um (trial p2).
set spare_reach 20.0
set spare_place_tolerance 10.0

# Rows searched on each side of a grid point, and the site width
set spare_row_search 8
set spare_site_width 0.054

set spare_prefix spare_

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Standard cells that a fix may need a spare beside: every placed cell but macros, fill, taps, decaps and spares
proc spare_logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {[string match $::spare_prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}] [$inst getName]]
  }
  return $cells
}

# Grid point of each record word: the median place of the cells whose names match the level's word pattern
proc spare_word_points {cells pattern} {
  if {$pattern eq ""} {
    return {}
  }
  set words [dict create]
  foreach cell $cells {
    lassign $cell x y name
    if {[regexp $pattern $name -> word]} {
      dict lappend words $word [list $x $y]
    }
  }
  set points {}
  foreach word [lsort -integer [dict keys $words]] {
    set places [dict get $words $word]
    set middle [expr {[llength $places] / 2}]
    lappend points [list [lindex [lsort -real -index 0 $places] $middle 0] \
      [lindex [lsort -real -index 1 $places] $middle 1]]
  }
  return $points
}

# Tile points: the centre of gravity of the cells of each tile that holds enough of them, tiled over the cells' extent
proc spare_grid_points {cells pitch} {
  if {![llength $cells]} {
    return {}
  }
  lassign $pitch pitch_x pitch_y
  set xs [lsort -real [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -real [lmap cell $cells {lindex $cell 1}]]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set columns [expr {max(1, int(round(([lindex $xs end] - $x0) / $pitch_x)))}]
  set rows [expr {max(1, int(round(([lindex $ys end] - $y0) / $pitch_y)))}]
  set step_x [expr {([lindex $xs end] - $x0) / $columns}]
  set step_y [expr {([lindex $ys end] - $y0) / $rows}]
  set sums [dict create]
  foreach cell $cells {
    lassign $cell x y
    set column [expr {min($columns - 1, int(($x - $x0) / $step_x))}]
    set row [expr {min($rows - 1, int(($y - $y0) / $step_y))}]
    set key [list $row $column]
    if {![dict exists $sums $key]} {
      dict set sums $key {0 0.0 0.0}
    }
    lassign [dict get $sums $key] count sum_x sum_y
    dict set sums $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  set points {}
  foreach key [lsort -dictionary [dict keys $sums]] {
    lassign [dict get $sums $key] count sum_x sum_y
    if {$count < $::spare_tile_min_cells} continue
    lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  puts [format "spares: %d x %d tiles of %.1f x %.1f um, %d with a group" $columns $rows $step_x $step_y \
    [llength $points]]
  return $points
}

# Move each point after the first fixed ones to the centre of the box around the cells nearest it
proc spare_centre_points {cells points fixed} {
  for {set pass 0} {$pass < $::spare_centre_passes} {incr pass} {
    set boxes [lmap point $points {list Inf Inf -Inf -Inf}]
    foreach cell $cells {
      lassign $cell x y
      set nearest Inf
      set index 0
      foreach point $points {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set chosen $index
        }
        incr index
      }
      lassign [lindex $boxes $chosen] x0 y0 x1 y1
      lset boxes $chosen [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    set index -1
    set points [lmap point $points box $boxes {
      lassign $box x0 y0 x1 y1
      if {[incr index] < $fixed || $x0 == Inf} {
        set point
      } else {
        list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
      }
    }]
  }
  return $points
}

# Move a point that lies on no row, in a macro or its halo, to the nearest place on a row
proc spare_on_rows {point} {
  lassign $point x y
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x * $::units, [$box xMin]), [$box xMax]) / double($::units)}]
    set row_y [expr {min(max($y * $::units, [$box yMin]), [$box yMax]) / double($::units)}]
    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y]
    }
  }
  return [lrange $best 1 2]
}

# Grid points of a level: one for each record word, then the tile points for the cells beyond the words' reach
proc spare_all_points {level cells} {
  set words [spare_word_points $cells $::spare_word_pattern($level)]
  set others $cells
  if {[llength $words]} {
    set others [lmap cell $cells {
      lassign $cell x y
      set near 0
      foreach point $words {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $::spare_word_reach} {
          set near 1
          break
        }
      }
      if {$near} continue
      set cell
    }]
  }
  set tiles [spare_grid_points $others $::spare_pitch($level)]
  set points [spare_centre_points $cells [concat $words $tiles] [llength $words]]
  puts "spares: [llength $words] word points, [llength $tiles] tile points"
  return [lmap point $points {spare_on_rows $point}]
}

# Farthest cell from the nearest of the centres, as {distance x y name}
proc spare_farthest {cells centres} {
  set worst {-1 0 0 {}}
  foreach cell $cells {
    lassign $cell x y name
    set nearest Inf
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y $name]
    }
  }
  return $worst
}

# Fillers of each row, the free space of the routed database
proc spare_row_fillers {} {
  set by_row [dict create]
  foreach inst [$::block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $by_row
}

# Runs of abutting fillers in one row, each as {start end names}
proc spare_row_runs {fillers} {
  set runs {}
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
      lappend runs [list $start $end $names]
    }
    set start $x0
    set end $x1
    set names [list $name]
  }
  if {$start >= 0} {
    lappend runs [list $start $end $names]
  }
  return $runs
}

# Place a cell in the free run nearest its aim, taking out only the fillers under it
proc spare_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set site [expr {round($::spare_site_width * $::units)}]
  set aim_x [expr {round($x * $::units - $width / 2.0)}]
  set aim_y [expr {round($y * $::units)}]
  set best {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y + [$row_box dy] / 2 - $aim_y) > $::spare_row_search * [$row_box dy]} continue
    if {![dict exists $::spare_runs $row_y]} continue
    set row_x [$row_box xMin]
    foreach run [dict get $::spare_runs $row_y] {
      lassign $run start end names
      if {$end - $start < $width} continue
      set origin [expr {min(max($aim_x, $start), $end - $width)}]
      set origin [expr {$row_x + (($origin - $row_x + $site - 1) / $site) * $site}]
      if {$origin + $width > $end} {
        set origin [expr {$origin - $site}]
      }
      if {$origin < $start} continue
      set cost [expr {hypot($origin - $aim_x, $row_y + [$row_box dy] / 2 - $aim_y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $origin $row_y [$row getOrient] $names]
      }
    }
  }
  if {![llength $best]} {
    error "spares: no free run for [$inst getName] within $::spare_row_search rows of ($x, $y)"
  }
  lassign $best cost origin row_y orient names

  # Take out the fillers that the cell covers, and find that row's runs again
  set removed {}
  foreach name $names {
    set filler [$::block findInst $name]
    set box [$filler getBBox]
    if {[$box xMax] <= $origin || [$box xMin] >= $origin + $width} continue
    lappend removed $name
    odb::dbInst_destroy $filler
  }
  lappend ::spare_removed_fillers {*}$removed
  set fillers [lmap filler [dict get $::spare_fillers $row_y] {
    if {[lindex $filler 2] in $removed} continue
    set filler
  }]
  dict set ::spare_fillers $row_y $fillers
  dict set ::spare_runs $row_y [spare_row_runs $fillers]
  $inst setOrient $orient
  $inst setLocation $origin $row_y
  $inst setPlacementStatus PLACED
}

# Add one group at a grid point: its cells, then tie cells for their inputs, each in the free run nearest the point.
# Every input is tied low, so the flip-flop's and the clock gate's clocks stay still, and no output is connected.
proc spare_add_group {index x y} {
  set db [ord::get_db]
  set group [format "%s%02d" $::spare_prefix $index]
  set inputs {}
  foreach {kind master_name} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master ${group}_$kind]
    spare_place $inst $x $y
    lappend ::spare_new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT")} {
        lappend inputs $iterm
      }
    }
  }
  set tie_master [$db findMaster $::spare_tie_master]
  set ties [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set tie_index 0} {$tie_index < $ties} {incr tie_index} {
    set tie [odb::dbInst_create $::block $tie_master ${group}_tie$tie_index]
    spare_place $tie $x $y
    lappend ::spare_new_cells [$tie getName]
    set net [odb::dbNet_create $::block ${group}_low$tie_index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie_index * $::spare_tie_fanout}] \
      [expr {($tie_index + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ::spare_new_nets [$net getName]
  }

  puts [format "spares: %s at (%.1f, %.1f), %d cells, %d inputs on %d tie cells" $group $x $y \
    [expr {[llength $::spare_cells] / 2}] [llength $inputs] $ties]
}

# Add every group of this level
proc spare_add_groups {level} {
  set ::spare_removed_fillers {}
  set ::spare_new_cells {}
  set ::spare_new_nets {}
  set cells [spare_logic_cells]
  set ::spare_points [spare_all_points $level $cells]
  set ::spare_fillers [spare_row_fillers]
  set ::spare_runs [dict map {y fillers} $::spare_fillers {spare_row_runs $fillers}]
  set index 0
  foreach point $::spare_points {
    spare_add_group $index {*}$point
    incr index
  }

  # Connect the supplies, then keep repair and resizing off the spares, since global_connect skips cells marked so
  global_connect
  foreach name $::spare_new_cells {
    [$::block findInst $name] setDoNotTouch 1
  }
  foreach name $::spare_new_nets {
    [$::block findNet $name] setDoNotTouch 1
  }
  lassign [spare_farthest $cells $::spare_points] distance x y name
  puts [format "spares: %d groups, %d cells added, %d fillers taken out, %d tie nets; farthest cell %s at (%.1f, %.1f)\
    is %.1f um from a grid point" [llength $::spare_points] [llength $::spare_new_cells] \
    [llength $::spare_removed_fillers] [llength $::spare_new_nets] $name $x $y $distance]
}
