# Released top balance with the spares left out

# The released balance looks up the clock driver of every flip-flop, and a spare flip-flop's clock pin is tied low,
# so its leaf search is run here with the spares skipped. The script is read as released and changed in that one line.
set channel [open flow/cfa/clock_balance.tcl]
set released [read $channel]
close $channel
set line "  if \{\[string match SDF* \$master\]\} \{"
set first [string first $line $released]
if {$first < 0 || [string first $line $released [expr {$first + 1}]] >= 0} {
  error "top balance: the released leaf search is not found once in flow/cfa/clock_balance.tcl"
}
set skip "  if \{\[string match spare_* \[\$inst getName\]\]\} \{\n    continue\n  \}\n"
eval "[string range $released 0 [expr {$first - 1}]]$skip[string range $released $first end]"

# Delay the leaves of the registers named in the settings by the pads given
set named_pads 0
foreach {pattern count} $top_register_pads {
  set drivers {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} continue
    set driver [feeding_cell [$inst findITerm CLK]]
    if {$driver ne "NULL" && $driver ni $drivers} {
      lappend drivers $driver
    }
  }
  foreach driver $drivers {
    for {set i 0} {$i < $count} {incr i} {
      insert_pad [clock_input $driver] clkpad_named_$named_pads
      incr named_pads
    }
  }
  puts "top balance: [llength $drivers] leaves of registers named $pattern, $count pads each"
}

# Keep hold buffers off the paths from ob_tready to the output registers' data, valid aside. The port needs about
# 55 ps of delay at FF on its shortest paths (into the status flag and the buffer pointers), because the input
# delay's reference register and the capture registers are derated on opposite sides. Hold repair walks each short
# path from the port and buffers the first net that it may touch, so in trial h7 it put 94 ps (SS) on the port net
# ahead of the whole fanout and ob_tready missed by 76.1 ps. The hold buffers on those paths are taken out, and their
# nets are held, so that later repair pads each short path on a net of its own.
proc ready_data_paths {} {
  set ends {}
  foreach cell [get_cells {ob_tdata* ob_tlast* ob_tuser*}] {
    lappend ends [get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
  return [find_timing_paths -from [get_ports ob_tready] -to $ends -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1]
}

# Time those paths on estimates in place, since the global routes no longer match the netlist once the balance has
# put in its pads (EST-0104 in run h9)
estimate_parasitics -placement

# Take the hold buffers off those paths
set holds {}
foreach path [ready_data_paths] {
  foreach pin [[$path path] pins] {
    set inst [lindex [split [get_full_name $pin] /] 0]
    if {[string match hold* $inst] && $inst ni $holds} {
      lappend holds $inst
    }
  }
}
# Remove by name only, since remove_buffers with no name strips every buffer
if {[llength $holds]} {
  remove_buffers {*}$holds
}

# Hold every net of those paths but the last two pins' nets
set held {}
set paths [ready_data_paths]
foreach path $paths {
  set pins [[$path path] pins]
  set last [expr {[llength $pins] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    set pin [lindex $pins $i]
    if {$i > 0 && [get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] ni $held} {
      lappend held [get_full_name $net]
      set_dont_touch $net
    }
  }
}
if {[llength $paths] < 137} {
  error "top balance: [llength $paths] paths from ob_tready to the output registers, 137 expected"
}
puts "top balance: [llength $holds] hold buffers taken off the ob_tready data paths ($holds), [llength $held] nets held"

# Route again, so that the port clock step measures on global routes of the netlist as it now stands
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing
