# SLVT share and leakage of a level's final layout

source flow/lib/flow.tcl
set report_file $::env(SLVT_REPORT)
if {[info exists ::env(SLVT_SHARE_LIMIT)]} {
  set slvt_share_limit $::env(SLVT_SHARE_LIMIT)
}
load_stage 6_final TT
read_constraints func

# Count the cells by threshold voltage as the stage reports do
set counts [cell_counts]
set share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]

# Leakage at TT of every cell and of the SLVT cells, from the instance power report
proc leakage_mw {instances} {
  sta::redirect_string_begin
  report_power -instances $instances -digits 6
  set text [sta::redirect_string_end]
  set total 0.0
  set rows 0
  foreach line [split $text \n] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} continue
    set total [expr {$total + [lindex $line 2]}]
    incr rows
  }
  if {$rows != [llength $instances]} {
    error "slvt: the power report gave $rows rows for [llength $instances] cells"
  }
  return [expr {1000.0 * $total}]
}
set slvt_cells [get_cells -filter "ref_name =~ *_75t_SL" *]
set logic_cells [get_cells -filter "is_macro == 0" *]
set slvt_leakage [leakage_mw $slvt_cells]
set all_leakage [leakage_mw $logic_cells]

set lines {}
lappend lines "$design, build/$design/6_final.odb"
dict for {key value} $counts {
  lappend lines [format "%-10s %d" $key $value]
}
lappend lines [format "SLVT share %.2f %% of %d cells (limit %.0f %%)" $share [dict get $counts cells] \
  [expr {100 * $slvt_share_limit}]]
lappend lines [format "leakage at TT: SLVT cells %.4f mW of %.4f mW for the standard cells (%.1f %%)" $slvt_leakage \
  $all_leakage [expr {100.0 * $slvt_leakage / max(1e-9, $all_leakage)}]]
set verdict [expr {$share <= 100 * $slvt_share_limit ? "PASS" : "FAIL"}]
lappend lines "slvt: $verdict"
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$verdict ne "PASS"} {
  exit 1
}
