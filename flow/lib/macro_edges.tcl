# Router violations at macro pin edges

# Read a detailed-route violation report and return, for each violation between a signal net and a macro, the
# net's name, the macro instance, the layer and the box in microns
proc macro_edge_violations {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel

  set found {}
  set sources ""
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
      x0 y0 x1 y1 layer]} {
      continue
    }
    set net ""
    set macro ""
    foreach source [regexp -all -inline {\S+} $sources] {
      set name [join [lrange [split $source :] 1 end] :]
      if {[string match net:* $source]} {
        set net $name
      } elseif {[string match inst:* $source]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
          error "macro_edges: instance $name of $report is not in the design"
        }
        if {[[$inst getMaster] isBlock]} {
          set macro $inst
        }
      }
    }
    if {$net ne "" && $macro ne ""} {
      lappend found [list $net $macro $layer [list $x0 $y0 $x1 $y1]]
    }
    set sources ""
  }
  return $found
}

# Keep the signal layers above a violation's layer off the macro's nearest edge, along the edge to a reach on each side
# of the violation, and destroy the net's wire so that the router lays it anew. The pins there stay reachable on their
# own layer, but no via comes down to it beside them. Returns the obstructions, which the caller removes after
# routing.
proc clear_macro_edges {violations signal_layers inside outside reach} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]

  set obstructions {}
  set cleared {}
  foreach violation $violations {
    lassign $violation name macro layer_name box
    lassign $box x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "macro_edges: net $name is not in the design"
    }
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue

    # Nearest edge of the macro to the violation
    set edge [$macro getBBox]
    set mx0 [expr {[$edge xMin] / double($units)}]
    set my0 [expr {[$edge yMin] / double($units)}]
    set mx1 [expr {[$edge xMax] / double($units)}]
    set my1 [expr {[$edge yMax] / double($units)}]
    set distances [list \
      west [expr {abs($x0 - $mx0)}] east [expr {abs($x1 - $mx1)}] \
      south [expr {abs($y0 - $my0)}] north [expr {abs($y1 - $my1)}]]
    set side west
    set nearest 1e9
    foreach {candidate distance} $distances {
      if {$distance < $nearest} {
        set side $candidate
        set nearest $distance
      }
    }
    set south [expr {max($my0, $y0 - $reach)}]
    set north [expr {min($my1, $y1 + $reach)}]
    set west [expr {max($mx0, $x0 - $reach)}]
    set east [expr {min($mx1, $x1 + $reach)}]
    switch $side {
      west {set strip [list [expr {$mx0 - $outside}] $south [expr {$mx0 + $inside}] $north]}
      east {set strip [list [expr {$mx1 - $inside}] $south [expr {$mx1 + $outside}] $north]}
      south {set strip [list $west [expr {$my0 - $outside}] $east [expr {$my0 + $inside}]]}
      north {set strip [list $west [expr {$my1 - $inside}] $east [expr {$my1 + $outside}]]}
    }

    set key [list [$macro getName] $side $layer_name $strip]
    if {$key ni $cleared} {
      lappend cleared $key
      set level [[$tech findLayer $layer_name] getRoutingLevel]
      for {set above [expr {$level + 1}]} {$above <= $top_level} {incr above} {
        set layer [$tech findRoutingLayer $above]
        lassign [lmap value $strip {expr {round($value * $units)}}] sx0 sy0 sx1 sy1
        lappend obstructions [odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1]
        puts [format "macro_edges: %s kept off the %s edge of %s (%.3f %.3f %.3f %.3f) for net %s" \
          [$layer getName] $side [$macro getName] {*}$strip $name]
      }
    }

    # Take a sink off the net and put it back, so that an incremental global route gives the net a new guide
    # around the obstruction, then destroy its wire
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
        break
      }
    }
    if {$sink eq ""} {
      error "macro_edges: net $name has no sink to reconnect"
    }
    $sink disconnect
    $sink connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $obstructions
}
