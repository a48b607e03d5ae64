# Slice stations beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/cfa/station_query.tcl

# Find each slice's station registers with the slice pin that each serves
set stations [slice_stations 1]
set owners {}
dict for {slice entries} $stations {
  foreach entry $entries {
    dict lappend owners [[lindex $entry 0] getName] $slice
  }
}

# Leave a register that serves several slices where the placer put it
set shared {}
dict for {name slices} $owners {
  if {[llength [lsort -unique $slices]] > 1} {
    dict set shared $name [llength [lsort -unique $slices]]
  }
}
if {[dict size $shared]} {
  puts "stations: [dict size $shared] registers serve several slices and stay where placed, e.g.\
    [lrange [dict keys $shared] 0 2]"
}

# Place each slice's stations in a box of the band next to its pins, in pin order, half filled, nearest rows first
set rows [lmap row [$block getRows] {$row getBBox}]
set band_bottom [tcl::mathfunc::min {*}[lmap box $rows {$box yMin}]]
set band_top [tcl::mathfunc::max {*}[lmap box $rows {$box yMax}]]
set margin [expr {round(3.0 * $dbu)}]
set fill 0.5
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {slice entries} $stations {
  set entries [lsort -integer -index 1 $entries]
  set kept {}
  foreach entry $entries {
    if {![dict exists $shared [[lindex $entry 0] getName]] && [lsearch -exact -index 0 $kept [lindex $entry 0]] < 0} {
      lappend kept $entry
    }
  }
  if {![llength $kept]} continue
  set xs [lmap entry $kept {lindex $entry 1}]
  set west [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set east [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set south [expr {[lindex $kept 0 2] < ($band_bottom + $band_top) / 2}]
  set width [[[lindex $kept 0 0] getMaster] getWidth]
  set columns [expr {max(1, int(($east - $west) * $fill / $width))}]
  set count [llength $kept]
  set depth [expr {int(ceil($count / double($columns)))}]
  set pitch [expr {($east - $west) / double(int(ceil($count / double($depth))))}]
  set index 0
  foreach entry $kept {
    set column [expr {$index / $depth}]
    set row [expr {$index % $depth}]
    set x [expr {round($west + ($column + 0.5) * $pitch - $width / 2)}]
    set y [expr {$south ? $band_bottom + $row * $row_height : $band_top - ($row + 1) * $row_height}]
    [lindex $entry 0] setLocation $x $y
    [lindex $entry 0] setPlacementStatus PLACED
    incr index
  }
  puts [format "stations: %s, %d registers from x %.2f to %.2f um in %d rows on the %s edge" $slice $count \
    [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] $depth [expr {$south ? "south" : "north"}]]
}
