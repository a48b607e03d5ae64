# Flat timing across both levels

# Name one input file, from its variable or the routed default, and note it when it is missing
proc input_file {variable default} {
  global missing
  set path $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  }
  if {![file readable $path]} {
    lappend missing "$variable ($path)"
  }
  return $path
}

# Name one setting from its variable, held to the values allowed
proc input_choice {variable default allowed} {
  set value $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set value $::env($variable)
  }
  if {$value ni $allowed} {
    error "flat: $variable is $value, not one of $allowed"
  }
  return $value
}

# Check the inputs before anything is read
set missing {}
set top_netlist [input_file FLAT_TOP_NETLIST build/cfa/6_final.v]
set top_spef [input_file FLAT_TOP_SPEF build/cfa/6_final.spef]
set slice_netlist [input_file FLAT_SLICE_NETLIST build/cfa_slice/6_final.v]
set slice_spef [input_file FLAT_SLICE_SPEF build/cfa_slice/6_final.spef]
set corner [input_choice FLAT_CORNER SS {SS TT FF}]
set mode [input_choice FLAT_MODE func {func shift}]
if {[llength $missing]} {
  error "flat: missing input [join $missing {, }]"
}
set out_dir build/flat
if {[info exists ::env(FLAT_DIR)] && $::env(FLAT_DIR) ne ""} {
  set out_dir $::env(FLAT_DIR)
}
file mkdir $out_dir
puts "flat: corner $corner, mode $mode"
puts "flat: top $top_netlist, $top_spef"
puts "flat: slice $slice_netlist, $slice_spef"

# Read the corner's Liberty with the platform's file choice
source flow/lib/platform.tcl
set vt_list {LVT RVT SLVT}
set macros {fakeregfile_128x64 fakeram7_128x64}

# Quiet the Liberty warnings that the platform's own reader expects
suppress_msg 1212 1140 1111
foreach file [concat [cell_libs $corner] [macro_libs $corner]] {
  if {![file readable $file]} {
    error "flat: missing Liberty $file"
  }
  read_liberty $file
}
puts "flat: read [llength [get_libs *]] libraries of corner $corner"

# Link both netlists as one hierarchy, so that no timing model stands in for a slice
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes cfa]} {
  error "flat: linking cfa failed"
}

# Check that every leaf cell resolved to Liberty and every slice copy to the slice netlist
set unresolved {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unresolved]} {
  error "flat: [llength $unresolved] unresolved cells, first [lrange $unresolved 0 4]"
}
set slices [lsort [lmap instance [get_cells -quiet -filter "ref_name == cfa_slice" *] {get_full_name $instance}]]
if {[llength $slices] != 4} {
  error "flat: found slice instances {$slices}, expected u_slice0 to u_slice3"
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    error "flat: $slice is a leaf cell, not the slice netlist"
  }
}
puts "flat: linked cfa with [llength [get_cells -hierarchical *]] instances, slices $slices"

# Read the top's parasitics, then one copy of the slice's for each instance
proc read_parasitics {} {
  read_spef $::top_spef
  foreach slice $::slices {
    read_spef -path $slice $::slice_spef
  }
}
read_parasitics
puts "flat: read parasitics of the top and of [llength $slices] slice copies"

# Check that every driver with a load is annotated, across the slice boundaries too
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set loaded {}
set partial {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
    continue
  }
  if {$line eq ""} continue
  if {$section eq "partial"} {
    lappend partial $line
    continue
  }
  if {$section ne "none"} {
    error "flat: unexpected line in the annotation report: $line"
  }
  set pin [sta::find_pin $line]
  if {$pin eq "NULL"} {
    error "flat: annotation report names $line, which is no pin"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [get_nets -quiet $line]
  }
  if {[llength $net]} {
    set others [lsearch -all -not -exact [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}] $line]
    if {[llength $others]} {
      lappend loaded $line
    }
  }
}
if {$section eq ""} {
  error "flat: no summary in the annotation report"
}
if {[llength $loaded] || [llength $partial]} {
  error "flat: parasitics missing on [llength $loaded] loaded drivers and partly on [llength $partial],\
    first [lrange [concat $loaded $partial] 0 4]"
}
puts "flat: every loaded driver is annotated"

# Read the mode's constraints on the propagated clock, and derate the slices' record macros as the slice's own
# constraints do
set ::clock_tree_built 1
read_sdc constraints/cfa.$mode.sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
puts "flat: read constraints/cfa.$mode.sdc"

# Hold the scan flops' SE pins in place of the scan_en port in shift, because OpenSTA passes no rising edge through
# an ICG whose SE is held at 1 and would leave every gated flop unclocked. A free SE times the gate as open.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  if {![llength $scan_pins]} {
    error "flat: no scan flop SE pins found"
  }
  set_case_analysis 1 $scan_pins
  puts "flat: scan_en held at [llength $scan_pins] scan flop SE pins, clock gates left open"
}

# Read the parasitics again, because a load set after them is timed wrongly until they are read again
read_parasitics
puts "flat: read parasitics again after the port loads"

# Stop here when the clock report only needs the linked, extracted and constrained design
if {[info exists ::flat_design_only] && $::flat_design_only} {
  return
}

# Worst path of those that a query names, as its slack in ps, startpoint and endpoint, or empty when the query
# matches no path
proc worst_path {check args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set start [get_full_name [[[$path_end path] start_path] pin]]
      set worst [list $slack $start [get_full_name [$path_end pin]]]
    }
  }
  return $worst
}

# Add one row of the table from the worst setup and hold paths, and log both paths' ends
set rows {}
proc add_row {group segment slice station setup hold} {
  global rows corner mode
  set row [list $group $segment $slice $corner $mode]
  foreach path [list $setup $hold] {
    lappend row [expr {[llength $path] ? [format %.1f [lindex $path 0]] : "-"}]
  }
  lappend row [expr {[llength $station] ? [join $station " "] : "-"}]
  foreach path [list $setup $hold] {
    if {[llength $path]} {
      lappend row [lindex $path 1] [lindex $path 2]
    } else {
      lappend row - -
    }
  }
  lappend rows $row
  puts "flat: [format {%-13s %-16s %-9s %-3s %-6s setup %8s hold %8s} {*}[lrange $row 0 6]]"
  foreach check {setup hold} path [list $setup $hold] {
    if {[llength $path]} {
      puts "flat:   $check [lindex $path 1] to [lindex $path 2]"
    }
  }
}

# Time the whole design
puts "flat: timing the whole design"
add_row design - - {} [worst_path max] [worst_path min]

# Split the registers and clock gates between the levels
set registers [concat [all_registers -cells] [get_cells -hierarchical -filter "is_clock_gate == 1" *]]
set top_registers [lsearch -all -inline -not -glob [lmap cell $registers {get_full_name $cell}] u_slice*/*]
set top_from [concat [get_cells $top_registers] [all_inputs -no_clocks]]
set top_to [concat [get_cells $top_registers] [all_outputs]]
puts "flat: timing [llength $top_registers] registers of the top with its ports"
add_row top - - {} [worst_path max -from $top_from -to $top_to] [worst_path min -from $top_from -to $top_to]

foreach slice $slices {
  set inside [get_cells [lsearch -all -inline -glob [lmap cell $registers {get_full_name $cell}] $slice/*]]
  puts "flat: timing [llength $inside] registers inside $slice"
  add_row inside - $slice {} [worst_path max -from $inside -to $inside] [worst_path min -from $inside -to $inside]
}

# Registers or ports that start the paths into the given pins
proc start_cells {pins} {
  set starts {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      lappend starts [get_ports [get_full_name $start]]
    } else {
      lappend starts [get_cells -of_objects $start]
    }
  }
  return $starts
}

# Register data pins, clock gate enables or ports that end the paths from the given pins, leaving out the scan inputs
proc end_pins {pins} {
  return [lsearch -all -inline -regexp [lmap pin [get_fanout -from $pins -endpoints_only -flat] {get_full_name $pin}] \
    {/(D|ENA)$|^[^/]+$}]
}

# A register is in the reset tree when the reset port, or one register of the tree, alone drives its data pin
array set reset_tree {}
proc in_reset_tree {cell} {
  global reset_tree
  set name [get_full_name $cell]
  if {[info exists reset_tree($name)]} {
    return $reset_tree($name)
  }
  set reset_tree($name) 0
  set data [get_pins -quiet -of_objects $cell -filter "name == D"]
  if {[llength $data]} {
    set starts [start_cells $data]
    if {[llength $starts] == 1} {
      set start [lindex $starts 0]
      if {[sta::object_type $start] eq "Port"} {
        set reset_tree($name) [expr {[get_full_name $start] eq "rst_n"}]
      } else {
        set reset_tree($name) [in_reset_tree $start]
      }
    }
  }
  return $reset_tree($name)
}

# Register names without cell suffixes, and without the bit index where several bits share a name, for the table
proc register_names {cells} {
  set names [lmap cell $cells {regsub {\$.*$} [get_full_name $cell] {}}]
  set stems [lmap name $names {regsub {\[\d+\]$} $name {}}]
  set shown {}
  foreach name $names stem $stems {
    lappend shown [expr {[llength [lsearch -all -exact $stems $stem]] > 1 ? $stem : $name}]
  }
  return [lsort -unique $shown]
}

# Index the top's registers by name without the cell suffix, for the reset copies and the stations' own registers
set top_register_names [dict create]
foreach cell [get_cells $top_registers] {
  dict set top_register_names [regsub {\$.*$} [get_full_name $cell] {}] $cell
}
proc named_register {name} {
  if {[dict exists $::top_register_names $name]} {
    return [dict get $::top_register_names $name]
  }
  return {}
}

# Sort the slice pins into buses by name and direction; the clock carries no timed segment
set buses {
  lane            {input pt_*}
  configuration   {input cfg_*}
  {drain request} {input dr_*}
  {drain data}    {output dr_*}
  reset           {input rst_n}
  {scan in}       {input scan_in*}
  {scan out}      {output scan_out*}
  {scan enable}   {input scan_en}
}
set no_segment {clk}

# The bin bounds are one register for all four slices, and the scan chains run straight from and to the top's ports,
# so those buses have no station and one segment each. Every other bus has a station in the top between its source
# and the slice, found from the slice pins' fan-in or fan-out.
set no_station {configuration {scan in} {scan out} {scan enable}}

# Time scan_en in shift only. It is a constant in func, and in shift this check holds the scan flops' SE pins in
# its place, so it reaches the clock gates' SE pins as data.
set bus_modes [dict create {scan enable} shift]

set failures {}
foreach slice $slices {
  regexp {(\d+)$} $slice -> index
  set named_station [get_cells -quiet "u_station$index.* u_station$index/*"]
  set sorted {}
  dict for {bus query} $buses {
    lassign $query direction pattern
    set members [get_pins -quiet -filter "direction == $direction" $slice/$pattern]
    if {![llength $members]} {
      error "flat: no $direction pins $slice/$pattern for bus $bus"
    }
    lappend sorted {*}[lmap pin $members {get_full_name $pin}]
    if {[dict exists $bus_modes $bus] && $mode ni [dict get $bus_modes $bus]} continue

    # Take the bus as one segment where it has no station
    if {$bus in $no_station} {
      set segment [expr {$direction eq "input" ? "to slice" : "from slice"}]
      add_row $bus $segment $slice {} [worst_path max -through $members] [worst_path min -through $members]
      continue
    }

    # Find the station: the registers that drive the slice's input pins or take its output pins
    if {$direction eq "input"} {
      set station [start_cells $members]
    } else {
      set station [lsort -unique [lmap pin [end_pins $members] {get_full_name [get_cells -of_objects [get_pins $pin]]}]]
      set station [get_cells $station]
    }
    set ports [lsearch -all -inline [lmap object $station {sta::object_type $object}] Port]
    if {![llength $station] || [llength $ports]} {
      lappend failures "$bus $slice: no station register between the top and the slice pins"
      add_row $bus station $slice {} {} {}
      continue
    }
    set names [register_names $station]
    if {[llength $named_station] && [llength [lsearch -all -inline -glob $names "u_station$index*"]] == 0} {
      puts "flat: note $bus of $slice is timed at $names, outside u_station$index"
    }

    if {$direction eq "input"} {
      # Source to station, leaving out the reset tree's synchronous resets except on the reset bus itself
      set station_data [get_pins -of_objects $station -filter "name == D"]
      set sources {}
      foreach start [start_cells $station_data] {
        if {[sta::object_type $start] eq "Port" || $bus eq "reset" || ![in_reset_tree $start]} {
          lappend sources $start
        }
      }
      if {![llength $sources]} {
        lappend failures "$bus $slice: no source register drives the station $names"
      }
      set setup [expr {[llength $sources] ? [worst_path max -from $sources -to $station_data] : {}}]
      set hold [expr {[llength $sources] ? [worst_path min -from $sources -to $station_data] : {}}]
      add_row $bus "to station" $slice $names $setup $hold

      # Station to the slice's register
      add_row $bus "station to slice" $slice $names [worst_path max -from $station -through $members] \
        [worst_path min -from $station -through $members]
    } else {
      # Slice register to station
      set station_data [get_pins -of_objects $station -filter "name == D"]
      add_row $bus "slice to station" $slice $names [worst_path max -through $members -to $station_data] \
        [worst_path min -through $members -to $station_data]

      # Station to the registers that it feeds. A chain end at a scan_out port is a scan path, timed in the design
      # row, so it is left out here, where get_pins alone dropped it with a warning (run t14g).
      set sinks {}
      foreach name [end_pins [get_pins -of_objects $station -filter "direction == output"]] {
        if {[string first / $name] < 0} {
          puts "flat: note $bus station $names of $slice also ends at port $name, timed in the design row"
          continue
        }
        lappend sinks [get_pins $name]
      }
      if {![llength $sinks]} {
        lappend failures "$bus $slice: the station $names drives no register"
      }
      set setup [expr {[llength $sinks] ? [worst_path max -from $station -to $sinks] : {}}]
      set hold [expr {[llength $sinks] ? [worst_path min -from $station -to $sinks] : {}}]
      add_row $bus "from station" $slice $names $setup $hold
    }
  }

  # Reset station to the valid bits of the slice's other stations
  set reset_station [named_register u_station$index.reset_n]
  set valid_names [lmap register {point request_valid data_load data_valid} {string cat u_station$index. $register}]
  set valid_bits [lmap name $valid_names {named_register $name}]
  if {![llength $reset_station] || [llength [lsearch -all -exact $valid_bits {}]]} {
    lappend failures "reset $slice: no register u_station$index.reset_n or one of $valid_names"
    add_row reset "station to valid bits" $slice {} {} {}
  } else {
    set valid_data [get_pins -of_objects $valid_bits -filter "name == D"]
    add_row reset "station to valid bits" $slice u_station$index.reset_n \
      [worst_path max -from $reset_station -to $valid_data] [worst_path min -from $reset_station -to $valid_data]
  }

  # Data gate enable: the sequencer's register to data_load, then data_load to the enables of the data gate and its
  # copies
  set load [named_register u_station$index.data_load]
  if {![llength $load]} {
    lappend failures "data gate $slice: no register u_station$index.data_load"
    add_row {data gate} "to station" $slice {} {} {}
    add_row {data gate} "station to gate" $slice {} {} {}
  } else {
    set load_data [get_pins -of_objects $load -filter "name == D"]
    set sources {}
    foreach start [start_cells $load_data] {
      if {[sta::object_type $start] eq "Port" || ![in_reset_tree $start]} {
        lappend sources $start
      }
    }
    if {![llength $sources]} {
      lappend failures "data gate $slice: no source register drives u_station$index.data_load"
    }
    set setup [expr {[llength $sources] ? [worst_path max -from $sources -to $load_data] : {}}]
    set hold [expr {[llength $sources] ? [worst_path min -from $sources -to $load_data] : {}}]
    add_row {data gate} "to station" $slice u_station$index.data_load $setup $hold

    set enables [lsearch -all -inline -glob [end_pins [get_pins -of_objects $load -filter "direction == output"]] */ENA]
    if {![llength $enables]} {
      lappend failures "data gate $slice: u_station$index.data_load drives no clock gate enable"
    }
    set setup [expr {[llength $enables] ? [worst_path max -from $load -to [get_pins $enables]] : {}}]
    set hold [expr {[llength $enables] ? [worst_path min -from $load -to [get_pins $enables]] : {}}]
    add_row {data gate} "station to gate" $slice u_station$index.data_load $setup $hold
  }

  # Every pin of the slice must be in one bus, so that a new port is not left out
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set name [get_full_name $pin]
    if {[lsearch -exact $sorted $name] < 0 && [regsub {^.*/} $name {}] ni $no_segment} {
      lappend failures "$name is in no bus"
    }
  }
}

# Reset copies: rst_n_q to each unit's copy, then the copy to the unit that it resets. The slices' reset stations
# are timed with the reset bus above.
set reset_copies {ingress_rst_n bounds_rst_n drain_rst_n reduce_rst_n fold_rst_n egress_rst_n}
for {set part 0} {$part < 4} {incr part} {
  lappend reset_copies "g_table_reset\[$part\].table_part_rst_n"
}
set reset_source [named_register rst_n_q]
if {![llength $reset_source]} {
  lappend failures "reset copies: no register rst_n_q"
}
foreach copy $reset_copies {
  set cell [named_register $copy]
  if {![llength $cell]} {
    lappend failures "reset copies: no register $copy"
  }
  if {![llength $cell] || ![llength $reset_source]} {
    add_row {reset copy} "to copy" $copy {} {} {}
    add_row {reset copy} "copy to unit" $copy {} {} {}
    continue
  }
  set copy_data [get_pins -of_objects $cell -filter "name == D"]
  add_row {reset copy} "to copy" $copy [list $copy] [worst_path max -from $reset_source -to $copy_data] \
    [worst_path min -from $reset_source -to $copy_data]
  add_row {reset copy} "copy to unit" $copy [list $copy] [worst_path max -from $cell] [worst_path min -from $cell]
}

# Every path lies in one of the groups above, so the whole design can be no worse than the worst of them
foreach check {setup hold} column {5 6} {
  set slacks [lsearch -all -inline -not -exact [lmap row [lrange $rows 1 end] {lindex $row $column}] -]
  set design_slack [lindex $rows 0 $column]
  if {$design_slack ne "-" && (![llength $slacks] || $design_slack < [tcl::mathfunc::min {*}$slacks] - 0.05)} {
    lappend failures "the worst $check path of the design lies in no group of the table"
  }
}

# Write this session's rows
set csv $out_dir/flat_timing_${corner}_$mode.csv
set channel [open $csv w]
puts $channel "group,segment,slice,corner,mode,setup_ps,hold_ps,station,setup_from,setup_to,hold_from,hold_to"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
puts "flat: wrote $csv"

# Slew at every pin of both levels. The top's sign-off reads the slices through their timing views, which drive
# an output pin without the wire behind it, so a top net from a slice pin can be over the limit in flat timing
# alone (t14j: 475.5 ps at wire5302/A).
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
    lappend slew_pins "$pin $slew"
  } elseif {[string match *VIOLATED* $line]} {
    lappend failures "unparsed line of the slew report: $line"
  }
}
puts "flat: [llength $slew_pins] pins over the slew limit[expr {[llength $slew_pins] ? ", first [lrange $slew_pins 0 2]" : ""}]"
if {[llength $slew_pins]} {
  lappend failures "[llength $slew_pins] pins over the slew limit, first [lindex $slew_pins 0] ps"
}

# Fail on a segment that matches no path or on a negative slack
foreach row $rows {
  lassign $row group segment slice - - setup hold
  foreach {check slack} [list setup $setup hold $hold] {
    if {$slack eq "-"} {
      lappend failures "$group $segment $slice: the query matches no $check path"
    } elseif {$slack < 0} {
      lappend failures "$group $segment $slice: $check slack $slack ps"
    }
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat: FAIL $failure"
  }
  error "flat: [llength $failures] failures at corner $corner in mode $mode"
}
puts "flat: PASS at corner $corner in mode $mode"
