# Scan chains that start and end beside their ports

# At 0.833 ns the functional mode leaves a scan port 337 ps from its budget to the first or last flop of a chain,
# and the released serpentine started chains up to 150 um from their ports (class scan, -94.6 ps in release 1.2's
# layout). Here both ends of every chain lie at the ports. The top's ports are spread along its west edge, so each
# chain takes a band of the flops in y. The slice's ports sit together on its north edge, so there each chain takes
# a sector around them (radial order).
set scan_order bands
set scan_ring_width 5.4

# Scan flops to stitch, as {y x name inst}
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {![$inst isPlaced]} {
      error "stitch_scan_chains: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list [$box yMin] [$box xMin] [$inst getName] $inst]
  }
  set total [llength $flops]
  if {($total + $::scan_chains - 1) / $::scan_chains > $::max_chain_length} {
    error "stitch_scan_chains: $total flops need chains over $::max_chain_length"
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
}

# Chains in bands of y, each out along the lower half of its band from the ports' side and back along the upper half
proc scan_band_order {block chains} {
  set core [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
  set from_east [expr {[$pin_box xMin] > $centre}]
  set flops [scan_flops $block]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $members] / 2}]
    set out [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -integer -index 1 [lrange $members $half end]]
    if {$from_east} {
      set out [lreverse $out]
    } else {
      set back [lreverse $back]
    }
    lappend ordered [concat $out $back]
  }
  return $ordered
}

# Chains in sectors around the scan pins, each out along one half of its sector and back along the other. A half
# is walked in rings of distance from the pins, one ring each way in turn, so each hop is short and both ends of a
# chain lie beside the pins.
proc scan_radial_order {block chains} {
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pins
    }
  }
  set pin_x [expr {$sum_x / $pins}]
  set pin_y [expr {$sum_y / $pins}]
  set ring [expr {$::scan_ring_width * [$block getDbUnitsPerMicron]}]

  # Angle from the core's centre line and ring of each flop, seen from the pins
  set core [$block getCoreArea]
  set centre [expr {atan2(([$core yMin] + [$core yMax]) / 2.0 - $pin_y, ([$core xMin] + [$core xMax]) / 2.0 - $pin_x)}]
  set pi [expr {acos(-1.0)}]
  set flops [lmap flop [scan_flops $block] {
    lassign $flop y x
    set dx [expr {$x - $pin_x}]
    set dy [expr {$y - $pin_y}]
    set angle [expr {atan2($dy, $dx) - $centre}]
    set angle [expr {$angle > $pi ? $angle - 2 * $pi : ($angle <= -$pi ? $angle + 2 * $pi : $angle)}]
    linsert $flop end $angle [expr {int(hypot($dx, $dy) / $ring)}]
  }]
  set flops [lsort -real -index 4 $flops]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $members] / 2}]
    set walks {}
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
      set rings [dict create]
      foreach flop $part {
        dict lappend rings [lindex $flop 5] $flop
      }
      set walk {}
      set turn 0
      foreach index [lsort -integer [dict keys $rings]] {
        set members_of_ring [lsort -real -index 4 [dict get $rings $index]]
        if {$turn % 2} {
          set members_of_ring [lreverse $members_of_ring]
        }
        set walk [concat $walk $members_of_ring]
        incr turn
      }
      lappend walks $walk
    }
    lappend ordered [concat [lindex $walks 0] [lreverse [lindex $walks 1]]]
  }
  return $ordered
}

proc stitch_scan_chains {args} {
  set block [ord::get_db_block]
  set chains $::scan_chains
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      error "stitch_scan_chains: no scan_in\[$chain\] or scan_out\[$chain\] port for chain $chain"
    }
  }

  if {$::scan_order eq "radial"} {
    set ordered [scan_radial_order $block $chains]
  } else {
    set ordered [scan_band_order $block $chains]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $ordered $chain]

    # Start at the scan input port
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $previous
    }
    foreach member $members {
      set inst [lindex $member 3]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # End at the scan output port, which the RTL ties low
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$tie_net ne "NULL" && [$tie_net getITermCount] <= 1 && [$tie_net getBTermCount] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    puts "stitch_scan_chains: chain $chain has [llength $members] flops"
  }
}
