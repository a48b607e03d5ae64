# Spare report of a level's final database

source flow/lib/flow.tcl
set database build/${design}_eco2/6_final.odb
if {[info exists ::env(SPARE_DB)]} {
  set database $::env(SPARE_DB)
}
set report_file build/${design}_eco2/spares.rpt
if {[info exists ::env(SPARE_REPORT)]} {
  set report_file $::env(SPARE_REPORT)
}
if {![file exists $database]} {
  puts "spares: FAIL, no database $database"
  exit 1
}
read_db $database
source flow/eco2/spares.tcl
set failures {}
set lines {}

# Sort the spare cells into their groups
set groups [dict create]
set kinds [dict create {*}$spare_cells]
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  if {![regexp "^(${spare_prefix}\\d+)_(\[a-z0-9\]+)$" [$inst getName] -> group kind]} {
    lappend failures "[$inst getName] belongs to no group"
    continue
  }
  dict lappend groups $group $inst
}
if {![dict size $groups]} {
  lappend failures "no spare group in $database"
}

# Each group: every kind once, inputs on its own tie cells, outputs free, and its cells near its grid point
set logic_cells [spare_logic_cells]
set points [spare_all_points $design $logic_cells]
set words [llength [spare_word_points $logic_cells $spare_word_pattern($design)]]
set centres {}
lappend lines [format "%-9s %9s %9s %9s %9s %6s %6s  %s" group x y grid_x grid_y off_um cells "ties, word"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set found {}
  set ties {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    regexp {_([a-z0-9]+)$} [$inst getName] -> kind
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {![$inst isPlaced]} {
      lappend failures "[$inst getName] is not placed"
    }
    if {![$inst isDoNotTouch]} {
      lappend failures "[$inst getName] is not marked do not touch"
    }
    if {[string match tie* $kind]} {
      if {$master ne $spare_tie_master} {
        lappend failures "[$inst getName] is a $master, not a $spare_tie_master"
      }
      lappend ties [$inst getName]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
          lappend failures "supply pin [$inst getName]/[$mterm getName] is not on a [$mterm getSigType] net"
        }
      }
      continue
    }
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] ne $master} {
      lappend failures "[$inst getName] ($master) is no kind of the group"
      continue
    }
    lappend found $kind
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
          lappend failures "supply pin [$inst getName]/[$mterm getName] is not on a [$mterm getSigType] net"
        }
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} {
          lappend failures "output $pin is connected to [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend failures "input $pin is unconnected"
        continue
      }
      set drivers [lmap driver [$net getITerms] {
        if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
        set driver
      }]
      if {[llength $drivers] != 1 || ![string match ${group}_tie* [[[lindex $drivers 0] getInst] getName]]} {
        lappend failures "input $pin is not held by a tie cell of $group"
      }
    }
  }
  foreach {kind master} $spare_cells {
    if {[llength [lsearch -all -exact $found $kind]] != 1} {
      lappend failures "$group has [llength [lsearch -all -exact $found $kind]] cells of kind $kind"
    }
  }
  if {![llength $ties]} {
    lappend failures "$group has no tie cell"
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  lappend centres [list $centre_x $centre_y]

  # Farthest cell of the group from its grid point
  regexp {(\d+)$} $group -> index
  set index [scan $index %d]
  if {$index >= [llength $points]} {
    lappend failures "$group has no grid point, [llength $points] points"
    continue
  }
  lassign [lindex $points $index] grid_x grid_y
  set off 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set off [expr {max($off, hypot(([$box xMin] + [$box xMax]) / 2.0 / $units - $grid_x, \
      ([$box yMin] + [$box yMax]) / 2.0 / $units - $grid_y))}]
  }
  if {$off > $spare_place_tolerance} {
    lappend failures [format "%s has a cell %.1f um from its grid point, over %.1f" $group $off $spare_place_tolerance]
  }
  set word [expr {$index < $words ? ", word $index" : ""}]
  lappend lines [format "%-9s %9.3f %9.3f %9.3f %9.3f %6.1f %6d  %s%s" $group $centre_x $centre_y $grid_x $grid_y \
    $off [llength $members] [join [lsort $ties] ,] $word]
}
if {[dict size $groups] != [llength $points]} {
  lappend failures "[dict size $groups] groups for [llength $points] grid points"
}
if {$words} {
  lappend lines "" "each of the $words record words has the group at its accumulator registers' middle, marked above"
}

# Count by type, and the share of the level's cells
set counts [dict create]
set total 0
dict for {group members} $groups {
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    incr total
  }
}
lappend lines "" [format "%-24s %6s" master count]
foreach master [lsort [dict keys $counts]] {
  lappend lines [format "%-24s %6d" $master [dict get $counts $master]]
}
lappend lines [format "%-24s %6d" total $total]
lappend lines [format "spare cells %d of %d standard cells without fill, %.2f %%" $total \
  [expr {[llength $logic_cells] + $total}] [expr {100.0 * $total / ([llength $logic_cells] + $total)}]]

# Farthest standard cell from the centre of any group
if {[llength $centres]} {
  lassign [spare_farthest $logic_cells $centres] distance x y name
  lappend lines [format "farthest standard cell %s at (%.3f, %.3f), %.1f um from a group's centre (limit %.1f)" \
    $name $x $y $distance $spare_reach]
  if {$distance > $spare_reach} {
    lappend failures [format "cell %s is %.1f um from the nearest group, over %.1f" $name $distance $spare_reach]
  }
}

# Write the report and the verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "spares of $design in $database"
puts $channel [join $lines "\n"]
foreach failure $failures {
  puts $channel "failure: $failure"
}
puts $channel "spares: $verdict"
close $channel
puts [join $lines "\n"]
foreach failure $failures {
  puts "spares: $failure"
}
puts "spares: $verdict, report $report_file"
if {[llength $failures]} {
  exit 1
}
