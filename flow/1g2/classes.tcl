# Failing endpoints by path class

# Name one setting from its variable, held to the values allowed
proc class_choice {variable default allowed} {
  set value $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set value $::env($variable)
  }
  if {$value ni $allowed} {
    error "classes: $variable is $value, not one of $allowed"
  }
  return $value
}

set level [class_choice CLASS_LEVEL flat {flat slice}]
set check [class_choice CLASS_CHECK max {max min}]
set class_dir $::env(CLASS_DIR)
set tag $::env(CLASS_TAG)
file mkdir $class_dir

# Read the flat design with the flat timing script, or the slice alone on its own constraints
if {$level eq "flat"} {
  set ::flat_design_only 1
  source flow/flat/flat_timing.tcl
} else {
  source flow/lib/platform.tcl
  set vt_list {LVT RVT SLVT}
  set macros {fakeregfile_128x64}
  set corner [class_choice FLAT_CORNER SS {SS TT FF}]
  suppress_msg 1212 1140 1111
  foreach file [concat [cell_libs $corner] [macro_libs $corner]] {
    read_liberty $file
  }
  foreach variable {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} {
    if {![file readable $::env($variable)]} {
      error "classes: missing $variable ($::env($variable))"
    }
  }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  if {![link_design cfa_slice]} {
    error "classes: linking cfa_slice failed"
  }
  set ::clock_tree_built 1
  read_sdc constraints/cfa_slice.func.sdc
  read_spef $::env(FLAT_SLICE_SPEF)
  puts "classes: slice alone, corner $corner, constraints/cfa_slice.func.sdc"
}

# Classes in order, the first whose start and end patterns both match taking the path. Registers that drive a
# module's output carry the top's net name after flattening (early_beat and sum_data of the reduction, close_limit of
# the ingress), so they are named here.
set classes {
  reset                  {^(rst_n|.*reset_n.*)$}                        {.*}
  scan                   {^scan_in.*}                                   {.*}
  scan                   {.*}                                           {^scan_out.*|.*/SI$}
  {ob_tready}            {^ob_tready$}                                  {.*}
  egress                 {.*}                                           {^(ob_|u_egress).*}
  egress                 {^u_egress.*}                                  {.*}
  {fold and store}       {.*u_fold.*}                                   {.*}
  {fold and store}       {.*}                                           {.*u_fold.*}
  {drain and reduction}  {.*}                                           {^(u_reduce|sum_|early_|u_drain_seq|u_station\d\.(request|data)).*}
  {drain and reduction}  {^(u_reduce|u_drain_seq).*}                    {.*}
  {drain and reduction}  {^u_slice\d/.*(drain|dr_).*}                   {^[^/]*$}
  {station to slice}     {^u_station\d.*}                               {^u_slice\d/.*}
  {root table}           {.*u_root_table.*}                             {.*}
  {ingress}              {.*}                                           {^(u_front|close_|pt_tready|u_station).*}
  {accumulate loop}      {.*u_word.*}                                   {.*u_word.*}
  {products and bins}    {.*}                                           {.*(product|multiply|bin|stage).*}
  other                  {.*}                                           {.*}
}

# Failing endpoints, one path each
set paths [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
puts "classes: [llength $paths] failing endpoints ($check)"

set rows {}
array set count {}
array set worst {}
array set total {}
foreach path_end $paths {
  set slack [sta::time_sta_ui [$path_end slack]]
  set start_pin [[[$path_end path] start_path] pin]
  set end_pin [$path_end pin]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set where [expr {$level eq "slice" ? "slice" : [regexp {^(u_slice\d)/} $end -> slice] ? $slice : "top"}]
  set class ""
  foreach {name start_pattern end_pattern} $classes {
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      set class $name
      break
    }
  }
  if {$class eq "station to slice"} {
    regexp {^u_slice(\d)} $end -> index
    set class "station $index to slice"
  }
  set key "$where|$class"
  if {![info exists count($key)]} {
    set count($key) 0
    set worst($key) $slack
    set total($key) 0.0
  }
  incr count($key)
  set worst($key) [expr {min($worst($key), $slack)}]
  set total($key) [expr {$total($key) + $slack}]
  lappend rows [list $where $class [format %.1f $slack] [get_full_name $start_pin] [get_full_name $end_pin]]
}

# Write every endpoint, then the table of classes by worst slack
set channel [open $class_dir/${tag}_endpoints.csv w]
puts $channel "level,class,slack_ps,start,end"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel

set keys [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : ($::worst($a) > $::worst($b))}}}} \
  [array names count]]
set channel [open $class_dir/${tag}_classes.txt w]
puts $channel [format "%-7s %-22s %9s %10s %12s" level class endpoints "worst ps" "total ps"]
foreach key $keys {
  lassign [split $key |] where class
  puts $channel [format "%-7s %-22s %9d %10.1f %12.1f" $where $class $count($key) $worst($key) $total($key)]
}
close $channel
puts [exec cat $class_dir/${tag}_classes.txt]
puts "classes: wrote $class_dir/${tag}_classes.txt and ${tag}_endpoints.csv"

# Full report of the worst path of each class
set channel [open $class_dir/${tag}_paths.txt w]
foreach key $keys {
  foreach row $rows {
    if {"[lindex $row 0]|[lindex $row 1]" ne $key} continue
    lassign $row where class slack start end
    puts $channel "class $class ($where), worst endpoint"
    set from [concat [get_pins -quiet $start] [get_ports -quiet $start]]
    set to [concat [get_pins -quiet $end] [get_ports -quiet $end]]
    sta::redirect_string_begin
    report_checks -path_delay $check -from $from -to $to -fields {fanout cap slew} -digits 1
    puts $channel [sta::redirect_string_end]
    break
  }
}
close $channel
