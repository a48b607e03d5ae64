# Stage checks

# Every endpoint constrained, every register clocked, no loop or missing port delay
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found timing setup problems (listed above)"
  }
  puts "check_constraints: clean"
}

# Macros placed and fixed, inside the core, on the manufacturing grid, and overlapping nothing
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set boxes {}
  set problems 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check_macros: $name is [$inst getPlacementStatus], not fixed"
      incr problems
    }
    set box [$inst getBBox]
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "check_macros: $name at $x $y is off the manufacturing grid"
      incr problems
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check_macros: $name $coordinates lies outside the core"
      incr problems
    }
    foreach {other other_box} $boxes {
      lassign $other_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "check_macros: $name overlaps $other"
        incr problems
      }
    }
    lappend boxes $name $coordinates
  }
  if {$problems} {
    error "check_macros: $problems macro placement problems"
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin on its net, and each supply net a connected grid; the grid check needs legal cells
proc check_supplies {{grid 1}} {
  global_connect
  set block [ord::get_db_block]
  set problems 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr problems
      }
    }
  }
  if {$problems} {
    error "check_supplies: $problems supply pins unconnected"
  }
  if {!$grid} {
    puts "check_supplies: every supply pin connected"
    return
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
      error "check_supplies: grid of [$net getName] failed: $message"
    }
  }
  puts "check_supplies: every supply pin connected, grids clean"
}

# Standard cell placement legal
proc check_cells {} {
  if {[catch {check_placement -verbose} message]} {
    error "check_cells: $message"
  }
}

# Put a buffer between every signal port and the cells on its net, where hold repair has not put one there already.
# A buffer for every port at placement crowded the slice's pin corner (run s14).
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer_$count \
      -net_name port_buffer_${count}_net
    incr count
  }
  puts "buffer_bare_ports: $count ports buffered"
}
