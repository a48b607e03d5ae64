# Hand-off manifest

set inputs [lassign $argv out_dir release top_dir run]
if {$out_dir eq "" || ![file isdirectory $out_dir] || $release eq "" || $top_dir eq ""} {
  puts stderr "usage: tclsh flow/handoff/manifest.tcl HANDOFF_DIR RELEASE TOP_DIR RUN INPUT..."
  exit 1
}

# Name the commit and whether the working tree matched it
set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain]
set tree [expr {$changes eq "" ? "clean" : "modified"}]
puts "handoff: release $release, top from $top_dir, commit $commit, tree $tree"

# Every view that the hand-off must hold, by level
set expected {
  cfa_slice {cfa_slice.gds cfa_slice.lef cfa_slice_SS.lib cfa_slice_TT.lib cfa_slice_FF.lib cfa_slice.v
    cfa_slice_SS.spef cfa_slice_TT.spef cfa_slice_FF.spef cfa_slice.func.sdc cfa_slice.shift.sdc}
  cfa {cfa.gds cfa.lef cfa_SS.lib cfa_TT.lib cfa_FF.lib cfa.v cfa_SS.spef cfa_TT.spef cfa_FF.spef cfa.func.sdc
    cfa.shift.sdc edge_pins.csv}
}
set missing {}
dict for {level files} $expected {
  foreach file $files {
    set path [file join $out_dir $level $file]
    if {![file exists $path] || [file size $path] == 0} {
      lappend missing $level/$file
    }
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts stderr "handoff: missing [join $missing {, }]"
  exit 1
}

proc digest {file} {
  return [lindex [exec sha256sum $file] 0]
}

set lines {}
lappend lines "Olallieberry-CFA hand-off" ""
lappend lines "release $release"
lappend lines "top     $top_dir"
lappend lines "commit  $commit"
lappend lines "tree    $tree"
if {$tree ne "clean"} {
  foreach change [split $changes \n] {
    lappend lines "        $change"
  }
}
lappend lines "run     [expr {$run eq "" ? "not named" : $run}]"
lappend lines "written [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]" ""

# List the views with their size and digest
lappend lines "Views" ""
dict for {level files} $expected {
  foreach file $files {
    set path [file join $out_dir $level $file]
    lappend lines [format "%-28s %12d  %s" $level/$file [file size $path] [digest $path]]
  }
}
puts "handoff: listed the views"

# List the inputs that they were made from
lappend lines "" "Inputs" ""
foreach file $inputs {
  lappend lines [format "%-44s %12d  %s" $file [file size $file] [digest $file]]
}

lappend lines "" "Notes" ""
lappend lines "The platform's extraction rules have one process corner, so each level's SS, TT and FF parasitics are one"
lappend lines "file under three names. The SDC files are the project's constraints of each mode as OpenSTA reads them"
lappend lines "on the final layout at SS, with the port budgets resolved to their reference register clock pins. The"
lappend lines "top's timing models are built with the slice's own timing models in place of the slices, and every timing"
lappend lines "model rests on the record macros' typical-only Liberty, so their figures are estimates."

set manifest [file join $out_dir MANIFEST]
set channel [open $manifest w]
puts $channel [join $lines \n]
close $channel
puts "handoff: wrote $manifest"
