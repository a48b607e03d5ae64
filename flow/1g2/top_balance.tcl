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
