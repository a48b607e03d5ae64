# Damaged copy of a spare database, for showing that the spare report fails

source flow/lib/flow.tcl
read_db $::env(SPARE_DB)
source flow/eco2/spares.tcl

switch -- $::env(SPARE_FAULT) {
  cut_input {
    # Cut the first input of the first group's NAND gate
    set inst [$block findInst ${spare_prefix}00_nand2]
    set iterm [$inst findITerm A]
    puts "spare_fault: [[$iterm getNet] getName] cut from ${spare_prefix}00_nand2/A"
    set net [$iterm getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
  }
  moved_group {
    # Move the first group's flip-flop 20 um east of where it stands
    set inst [$block findInst ${spare_prefix}00_flop]
    lassign [$inst getOrigin] x y
    $inst setDoNotTouch 0
    $inst setLocation [expr {$x + 20 * $units}] $y
    $inst setDoNotTouch 1
    puts "spare_fault: ${spare_prefix}00_flop moved 20 um east"
  }
  default {
    error "spare_fault: unknown fault $::env(SPARE_FAULT)"
  }
}
write_db $::env(SPARE_FAULT_DB)
