# Spare groups at placement

# Groups, grid points and ties as in release 1.2. Here the design is only globally placed and holds no fill, so
# each cell goes to its grid point on the nearest row and the detailed placement of the stage legalizes it.
set spare_record_points 1
source flow/eco2/spares.tcl

proc spare_row_fillers {} {
  return [dict create]
}

proc spare_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set site [expr {round($::spare_site_width * $::units)}]
  set aim_x [expr {round($x * $::units - $width / 2.0)}]
  set aim_y [expr {round($y * $::units)}]
  set best {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box dx] < $width} continue
    set cost [expr {abs([$row_box yMin] + [$row_box dy] / 2 - $aim_y) + \
      max(0, [$row_box xMin] - $aim_x) + max(0, $aim_x + $width - [$row_box xMax])}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $row]
    }
  }
  if {![llength $best]} {
    error "spares: no row for [$inst getName] at ($x, $y)"
  }

  # Keep the cell inside its row, on a site
  set row [lindex $best 1]
  set row_box [$row getBBox]
  set origin [expr {min(max($aim_x, [$row_box xMin]), [$row_box xMax] - $width)}]
  set origin [expr {[$row_box xMin] + (($origin - [$row_box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $origin [$row_box yMin]
  $inst setPlacementStatus PLACED
}

spare_add_groups $design
