# Spare groups of the grade

# Release 1.2's groups, with two changes. At placement a cell still farther than the reach less a margin from every
# grid point gets a point of its own, since the port buffers along the south edge lie outside any tile of 40 cells
# (63.3 um away in trial h1), and the margin leaves room for the moves of later stages. The points found at
# placement are kept in the level's folder, and every later reader takes them from there, because the grid points of
# the final layout would follow the cells that the clock tree and repair added.
source flow/eco2/released_spares.tcl

set spare_reach_margin 4.0
set spare_points_file build/$design/spare_points.txt
if {[info exists ::env(SPARE_POINTS)]} {
  set spare_points_file $::env(SPARE_POINTS)
}

rename spare_all_points released_spare_all_points

proc spare_all_points {level cells} {
  if {![info exists ::spare_record_points]} {
    if {![file readable $::spare_points_file]} {
      error "spares: no grid points $::spare_points_file from the placement"
    }
    set channel [open $::spare_points_file]
    set points [lmap line [split [read -nonewline $channel] \n] {
      if {[llength $line] != 2} {
        error "spares: $::spare_points_file holds a line that is no point: $line"
      }
      set line
    }]
    close $channel
    puts "spares: [llength $points] grid points from $::spare_points_file"
    return $points
  }

  # Add a point at the farthest cell until every cell lies within the reach less the margin. A cell that global
  # placement left off the rows, such as a port buffer over a hardened block, counts at the nearest place on a row,
  # where legalization will put it. Adding points brings no cell farther, so only the far cells are searched again.
  set points [released_spare_all_points $level $cells]
  set limit [expr {$::spare_reach - $::spare_reach_margin}]
  set far {}
  set moved 0
  foreach cell $cells {
    if {[lindex [spare_farthest [list $cell] $points] 0] <= $limit} continue
    lassign $cell x y name
    lassign [spare_on_rows [list $x $y]] row_x row_y
    if {hypot($row_x - $x, $row_y - $y) > 0.01} {
      incr moved
    }
    lappend far [list $row_x $row_y $name]
  }
  set added 0
  while {[llength $far]} {
    lassign [spare_farthest $far $points] distance x y name
    if {$distance <= $limit} break
    if {$added >= [llength $far]} {
      error "spares: far cell $name at ($x, $y) is still [format %.1f $distance] um from a group after $added points"
    }
    lappend points [spare_on_rows [list $x $y]]
    incr added
  }
  puts "spares: [llength $far] far cells, $moved of them counted on the rows"
  puts "spares: $added points added for far cells"
  set channel [open $::spare_points_file w]
  foreach point $points {
    puts $channel [format "%.3f %.3f" {*}$point]
  }
  close $channel
  return $points
}
