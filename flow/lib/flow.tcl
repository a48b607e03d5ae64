# Stage library

set design $::env(BLOCK)
set build_dir build/$design
set report_dir $build_dir/reports
file mkdir $report_dir

# Block defaults, overridden by the block's own settings
set vt_list {LVT SLVT RVT}
set macros {}
set extra_lefs {}
set extra_gds {}
set dont_use {}
set site asap7sc7p5t
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set clock_wire_layer M5
set clock_wire_scale {2.0 1.2}
set place_density 0.6
set place_repair_timing 0
set repair_max_utilization 80
set scan_chains 0
set max_chain_length 700
set slvt_share_limit 0.35

# Placement padding as pairs of master list and sites on each side, and the block's scripts run before repair in
# the placement stage
set placement_padding {}
set place_scripts {}

# Clock pads, with the delay of one at SS for counting how many an early branch needs
set pad_buffer BUFx4_ASAP7_75t_L
set pad_delay 26.0
set clock_pad_quantile 0.9

# A block's own balance on the routed clock nets, run in place of the pads up to the quantile
set clock_balance_script {}
set clock_block_views {}

# Buffer that the ECO stage puts in front of the farther half of a net's loads when the net is still over the slew
# limit after repair
set slew_split_buffer BUFx4_ASAP7_75t_L
set slew_split_margin 10.0

# Depth inside a macro's edge that the ECO stage keeps the layers above a violation clear of, when the detailed route
# left a violation against the macro. The record macros leave M4 open for 0.1 um along their pin edge, and 0.35 um
# also keeps the next via off their M4 obstruction (run s18g).
set macro_edge_keepout 0.35

# Global route after repair: all nets again, or only the repaired ones
set grt_repair_incremental 0

# Detailed route iterations
set route_iterations 25

set flow_lib_dir [file dirname [info script]]
source $flow_lib_dir/platform.tcl
source $flow_lib_dir/checks.tcl
source $flow_lib_dir/clock.tcl
source $flow_lib_dir/reports.tcl
source $flow_lib_dir/scan.tcl
source flow/$design/setup.tcl

set_thread_count $::env(THREADS)

# Read a stage's database with the Liberty of the corners named
proc load_stage {stage {corners SS}} {
  read_db $::build_dir/$stage.odb
  read_corners $corners
  apply_dont_use
  set_platform_rc

  # Estimate clock wires at twice the layer's resistance and 1.2 times its capacitance, because routed clock nets
  # detour around the macros' pin channels. On the slice's extracted run s11 this brought the estimated mean
  # arrival from 35.6 ps to 9.6 ps below the extracted one.
  lassign [platform_layer_rc $::clock_wire_layer] resistance capacitance
  lassign $::clock_wire_scale resistance_scale capacitance_scale
  set_wire_rc -clock -resistance [expr {$resistance_scale * $resistance}] \
    -capacitance [expr {$capacitance_scale * $capacitance}]

  foreach {masters sites} $::placement_padding {
    set_placement_padding -masters $masters -left $sites -right $sites
  }
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

# Read one mode's SDC, failing on any warning or error, such as a name that matches nothing
proc read_constraints {{mode func}} {
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/$::design.$mode.sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "reading constraints/$::design.$mode.sdc failed: $message"
  }
  if {[regexp -line {^\[(WARNING|ERROR) [^\]]*\].*$} $output line]} {
    error "constraints/$::design.$mode.sdc: $line"
  }
}

# Leave scan_en free for electrical and hold repair, so the scan_en tree is buffered and the shift paths into the
# scan inputs get their hold repair too
proc scan_enable_free {} {
  set port [get_ports -quiet scan_en]
  if {[llength $port]} {
    unset_case_analysis $port
  }
}

# Hold scan_en low for setup repair, as the functional mode does, because scan_en switches only in the 5 ns shift mode
# and its fanout would otherwise pull setup repair away from the functional paths
proc scan_enable_low {} {
  set port [get_ports -quiet scan_en]
  if {[llength $port]} {
    set_case_analysis 0 $port
  }
}

proc set_routing {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}
