# Scan chains that start and end beside their ports

# At 0.833 ns the functional mode leaves a scan port 337 ps from its budget to the first or last flop of a chain,
# and the released serpentine started chains up to 150 um from their ports (class scan, -94.6 ps in release 1.2's
# layout). Here each chain takes a band of the flops in y, and runs out from the ports' side along the lower half of
# its band and back along the upper half, so that both of its ends lie at the ports' side.

proc stitch_scan_chains {args} {
  set block [ord::get_db_block]
  set chains $::scan_chains
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      error "stitch_scan_chains: no scan_in\[$chain\] or scan_out\[$chain\] port for chain $chain"
    }
  }

  # Find the ports' side from the first scan input
  set core [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
  set from_east [expr {[$pin_box xMin] > $centre}]

  # Sort the flops by y into bands of equal count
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
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
  set total [llength $flops]
  set length [expr {($total + $chains - 1) / $chains}]
  if {$length > $::max_chain_length} {
    error "stitch_scan_chains: $total flops need chains of $length, over $::max_chain_length"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # Go out along the lower half and back along the upper half
    set half [expr {[llength $members] / 2}]
    set out [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -integer -index 1 [lrange $members $half end]]
    if {$from_east} {
      set out [lreverse $out]
    } else {
      set back [lreverse $back]
    }
    set members [concat $out $back]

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
    puts "stitch_scan_chains: chain $chain has [llength $members] flops, from the [expr {$from_east ? "east" : "west"}]"
  }
}
