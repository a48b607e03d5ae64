# Hold pads on the short ob_tready paths

# Three registers take ob_tready through one or two gates (status_sent, a buffer count bit, ob_tvalid), and they
# share the port's net and the first gate with the select of the 141 output registers, which is the port's setup
# path. Hold repair buffers the first net of a short path whose failing loads have setup slack to spare, judged by
# the most relaxed of those loads, so it padded the shared net and took 86 ps from the select (trial h7). Each short
# path is padded here in front of the last gate's pin on it, before any repair, until its earliest delay from the
# port at SS reaches the target, so that no load of the shared nets fails hold.
set ready_port [get_ports ob_tready]
set ready_pads {}
set ready_short {}
estimate_parasitics -placement

# Take the registers whose earliest path from the port is under the selection delay, since the select's own paths
# come well above it
foreach path_end [find_timing_paths -from $ready_port -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -slack_max 1e6] {
  set path [$path_end path]
  if {[get_property $path arrival] < $ready_pad_select} {
    dict set ready_short [get_full_name [get_property $path_end endpoint]] [get_property $path arrival]
  }
}
if {[dict size $ready_short] > $ready_pad_endpoint_limit} {
  error "ready pads: [dict size $ready_short] ob_tready paths under $ready_pad_select ps, more than $ready_pad_endpoint_limit"
}

# Pad each in front of the last gate's pin on its earliest path, one pad a pass, until it reaches the target
for {set pass 1} {$pass <= $ready_pad_passes} {incr pass} {
  set short_pins {}
  foreach endpoint [dict keys $ready_short] {
    set path_end [find_timing_paths -from $ready_port -to [get_pins $endpoint] -path_delay min -slack_max 1e6]
    set path [$path_end path]
    if {[get_property $path arrival] >= $ready_pad_target} continue
    # The path's pins run from the endpoint back to the port
    set pins [$path pins]
    set pin [lindex $pins [expr {[llength $pins] > 3 ? 2 : 0}]]
    if {[get_full_name $pin] ni $short_pins} {
      lappend short_pins [get_full_name $pin]
    }
  }
  if {![llength $short_pins]} break

  foreach name $short_pins {
    set pin [get_pins $name]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set pad ready_pad_[llength $ready_pads]
    insert_buffer -buffer_cell $ready_pad_cell -load_pins $pin -buffer_name $pad -net_name ${pad}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend ready_pads $pad
  }
  estimate_parasitics -placement
  puts "ready pads: pass $pass, [llength $short_pins] pins padded"
}
if {$pass > $ready_pad_passes} {
  error "ready pads: ob_tready paths still under $ready_pad_target ps after $ready_pad_passes passes"
}

# Report each padded endpoint's earliest delay and its setup slack from the port
dict for {endpoint before} $ready_short {
  set pin [get_pins $endpoint]
  set path_end [find_timing_paths -from $ready_port -to $pin -path_delay min -slack_max 1e6]
  set after [get_property [$path_end path] arrival]
  set path_end [find_timing_paths -from $ready_port -to $pin -path_delay max -slack_max 1e6]
  set setup [get_property $path_end slack]
  puts [format "ready pads: %s from %.1f to %.1f ps, setup slack from the port %.1f ps" $endpoint $before $after \
    $setup]
}
puts "ready pads: [llength $ready_pads] $ready_pad_cell in all"
