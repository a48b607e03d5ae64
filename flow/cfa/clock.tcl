# Top clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set slice_clock_buffer BUFx16f_ASAP7_75t_L
set store_clock_buffer BUFx12f_ASAP7_75t_L

# Read the slice's own insertion, from its clock pin to its flip-flops, off the SS view. The slice's clock pin leads
# the top's registers by the mean, so the slice's flip-flops straddle the top's mean.
lassign [block_clock [lindex $clock_block_views 1]] slice_lead slice_min slice_max
puts [format "clock: slice flip-flops %.1f to %.1f ps after its clock pin, clock pin lead %.1f ps" $slice_min $slice_max \
  $slice_lead]

# Give every large or spread clock gate copies, one for each group of nearby registers, then size each for its
# registers. The span keeps each gated net short, because on global routes of run t5 a gate whose 18 registers
# spread over the band took 196 ps. A span and a leaf cluster of 20 um, against 30, cut the arrivals' spread on
# routed clock nets from 163.0 to 100.8 ps and the latest from 628.5 to 548.8 ps, on run t8's placement: the east
# end's leaf nets and gate inputs took up to 143 and 128 ps a stage.
set gate_group_size 24
set gate_span 20.0
copy_clock_gates $gate_group_size $gate_span
size_clock_gates

# Take the record store's clock pins off the clock, because the tree builder would give them a macro tree of their
# own, clocked well before the flops. Each gets its own driver after the tree is built.
set store_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  set iterm [$inst findITerm clk]
  lappend store_clock_pins $inst $iterm
  $iterm disconnect
}

# Take the slices' clock pins off as well, since they must lead the registers by the slice's own insertion
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cfa_slice"} continue
  set iterm [$inst findITerm clk]
  lappend slice_clock_pins $inst $iterm
  $iterm disconnect
}

# Move each clock gate to the centre of the registers it clocks
centre_clock_gates

# Find the centre of the registers and gates on the free clock, on the band's middle line
set clock_port [$block findBTerm clk]
set trunk [$clock_port getNet]
set sink_iterms {}
set sum_x 0
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend sink_iterms $iterm
  incr sum_x [lindex [[$iterm getInst] getLocation] 0]
}
set rows [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
set centre_x [expr {$sum_x / [llength $sink_iterms]}]
set centre_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
puts [format "clock: %d sinks on the free clock, centre at %.1f %.1f um" [llength $sink_iterms] \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# Build the trunk by hand: a buffer at the band's west end straight above the clock pin, one on the middle line
# halfway to the centre, and two at the centre, the second of which drives every sink. The port's net is then the
# route over u_slice0 alone. The second buffer at the centre delays the top's registers by one stage, because the
# east slices' clock pins can be reached no earlier than about 240 ps and must still lead the registers by the
# slice's insertion.
set pin_box [$clock_port getBBox]
set trunk_points [list \
  [list [$pin_box xMin] [lindex $rows 0]] \
  [list [expr {([$pin_box xMin] + $centre_x) / 2}] $centre_y] \
  [list $centre_x $centre_y] \
  [list $centre_x $centre_y]]
set trunk_buffers {}
set net $trunk
set index 0
foreach point $trunk_points {
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] clkbuf_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clk_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk_buffers $buffer
  incr index
}
foreach iterm $sink_iterms {
  $iterm disconnect
  $iterm connect $net
}
set root_net $net
detailed_placement

# Route the port's net on M7 at double width and spacing
set trunk_width [expr {2 * [[[$db getTech] findLayer M7] getWidth] / double($dbu)}]
create_ndr -name clock_trunk -width "M7:$trunk_width" -spacing "M7:$trunk_width"
assign_ndr -ndr clock_trunk -net [$trunk getName]

# Build the tree from the centre to the registers and the gates. Only the root net is named, so the tree builder
# leaves each gate driving its own cluster directly and does not put two buffers under every gate.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -clk_nets [$root_net getName] \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $gate_group_size \
  -sink_clustering_max_diameter $gate_span \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets

set tree_buffers [free_tree_buffers $root_net]

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "clock: registers' mean arrival %.1f ps" [register_mean]]

# Delay every leaf driver whose registers come early by whole pad buffers
set pads [pad_early_leaves 2]
set base_mean [register_mean]

# Put relay buffers on a slice branch, spread evenly up to the slices' clock pins, or take them out again
proc set_relays {count} {
  upvar branch branch branch_net branch_net relays relays slices slices pin_x pin_x side side
  set block [ord::get_db_block]
  foreach entry $slices {
    [lindex $entry 1] disconnect
    [lindex $entry 1] connect $branch_net
  }
  foreach relay $relays {
    set net [[$relay findITerm Y] getNet]
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $net
  }
  set relays {}
  set start_x [lindex [$branch getLocation] 0]
  set net $branch_net
  for {set i 1} {$i <= $count} {incr i} {
    set relay [odb::dbInst_create $block [[ord::get_db] findMaster $::slice_clock_buffer] clkbuf_slices_${side}_relay$i]
    $relay setLocation [expr {$start_x + ($pin_x - $start_x) * $i / $count}] $::centre_y
    $relay setPlacementStatus PLACED
    [$relay findITerm A] connect $net
    set net [odb::dbNet_create $block clk_slices_${side}_relay$i]
    $net setSigType CLOCK
    [$relay findITerm Y] connect $net
    lappend relays $relay
  }
  foreach entry $slices {
    [lindex $entry 1] disconnect
    [lindex $entry 1] connect $net
  }
}

# Clock both slices of a side from one branch buffer on the middle line. Try the branch at the end of each trunk net,
# with up to two relays on the way to the pins, and keep the latest that reaches the pins by the aim and leaves the
# registers' mean where it was.
set trunk_nets [list $trunk {*}[lmap buffer $trunk_buffers {[$buffer findITerm Y] getNet}]]
set trunk_ends [lmap buffer $trunk_buffers {lindex [$buffer getLocation] 0}]
lappend trunk_ends $centre_x
set sides {}
foreach {inst iterm} $slice_clock_pins {
  dict lappend sides [expr {[[$iterm getBBox] xMin] < $centre_x ? "west" : "east"}] [list $inst $iterm]
}
dict for {side slices} $sides {
  set branch [odb::dbInst_create $block [$db findMaster $slice_clock_buffer] clkbuf_slices_$side]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clk_slices_$side]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  foreach entry $slices {
    [lindex $entry 1] connect $branch_net
  }
  set pin_x [expr {[tcl::mathop::+ {*}[lmap entry $slices {[[lindex $entry 1] getBBox] xMin}]] / [llength $slices]}]
  set relays {}
  set trials {}
  foreach feed $trunk_nets end_x $trunk_ends {
    foreach count {0 1 2} {
      if {$count && abs($pin_x - $end_x) < 40 * $dbu * $count} continue
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $feed
      $branch setLocation $end_x $centre_y
      set_relays $count
      estimate_parasitics -placement
      set mean [register_mean]
      set aim [expr {$mean - $slice_lead}]
      set arrival [tcl::mathfunc::max {*}[lmap entry $slices {pin_arrival [lindex $entry 0] clk}]]
      puts [format "clock: %s slices from %s with %d relays arrive at %.1f ps against %.1f" $side [$feed getName] \
        $count $arrival $aim]
      lappend trials [list [expr {$arrival - $aim}] $feed $count $end_x [expr {abs($mean - $base_mean)}]]
    }
  }
  set steady {}
  foreach trial $trials {
    if {[lindex $trial 4] <= 10} {
      lappend steady $trial
    }
  }
  if {[llength $steady]} {
    set trials $steady
  }
  set early {}
  foreach trial $trials {
    if {[lindex $trial 0] <= 10} {
      lappend early $trial
    }
  }
  if {[llength $early]} {
    set chosen [lindex [lsort -real -index 0 $early] end]
  } else {
    set chosen [lindex [lsort -real -index 0 $trials] 0]
  }
  lassign $chosen miss feed count end_x
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $feed
  $branch setLocation $end_x $centre_y
  set_relays $count

  # Pad the branch while it is early by more than half a pad
  set branch_pads 0
  while {$miss < -0.5 * $pad_delay && $branch_pads < 4} {
    insert_pad [$branch findITerm A] clkbuf_slices_${side}_pad$branch_pads
    incr branch_pads
    estimate_parasitics -placement
    set aim [expr {[register_mean] - $slice_lead}]
    set arrival [tcl::mathfunc::max {*}[lmap entry $slices {pin_arrival [lindex $entry 0] clk}]]
    set miss [expr {$arrival - $aim}]
  }
  puts [format "clock: %s slices from %s with %d relays and %d pads, %+.1f ps from the aim" $side [$feed getName] \
    $count $branch_pads $miss]
}
detailed_placement
estimate_parasitics -placement
set register_mean [register_mean]
puts [format "clock: registers' mean arrival %.1f ps after the slice branches" $register_mean]

# Give each record store macro a driver beside its clock pin, on the registers' mean
set count 0
foreach {inst iterm} $store_clock_pins {
  drive_macro_clock $inst [list $iterm] clkbuf_store_$count $store_clock_buffer $register_mean $tree_buffers 100.0 3
  incr count
}
detailed_placement
estimate_parasitics -placement
puts [format "clock: registers' mean arrival %.1f ps at the end" [register_mean]]
