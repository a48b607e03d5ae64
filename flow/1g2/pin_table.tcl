# Top pin table for the drop-in comparison

set database $::env(PIN_TABLE_ODB)
set table $::env(PIN_TABLE)
if {![file readable $database]} {
  error "pin table: missing $database"
}
read_db $database
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Move one pin by a track first, when asked, so that the comparison is seen to fail
if {[info exists ::env(PIN_TABLE_FAULT)] && $::env(PIN_TABLE_FAULT) ne ""} {
  set term [$block findBTerm $::env(PIN_TABLE_FAULT)]
  if {$term eq "NULL"} {
    error "pin table: no pin $::env(PIN_TABLE_FAULT) to move"
  }
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set step [expr {round(0.2 * $scale)}]
  set layer [$box getTechLayer]
  set pin [lindex [$term getBPins] 0]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]
  puts "pin table: moved $::env(PIN_TABLE_FAULT) by 0.2 um"
}

# List every signal pin with its direction, layer, edge and box in um, by name. Supply pins follow the grid's
# settings, which the grade changes at the top.
set rows {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMax] == [$die xMax] ? "east" :
        [$box yMax] == [$die yMax] ? "north" : [$box xMin] == [$die xMin] ? "west" : "inside"}]
      lappend rows [format "%s %s %s %s %.3f %.3f %.3f %.3f" [$term getName] [string tolower [$term getIoType]] \
        [[$box getTechLayer] getName] $edge [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
        [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
    }
  }
}
set channel [open $table w]
puts $channel [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $scale}] [expr {double([$die yMin]) / $scale}] \
  [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]]
foreach row [lsort -dictionary $rows] {
  puts $channel $row
}
close $channel
puts "pin table: [llength $rows] pins of $database in $table"
