# ECO 1 fill, final database, GDS and routed timing

source flow/lib/flow.tcl
set build_dir build/cfa_eco1
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/2_route.odb
read_corners {SS FF}
apply_dont_use
set_platform_rc

# Fill the sites that the new cells left open, with new names beside the release's fill
filler_placement -prefix ECO1_FILLER_ [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt_tag($vt) FILLERxp5_ASAP7_75t_$vt_tag($vt)}]]
check_placement
check_cells
check_supplies
check_slvt_share

# Write the database, DEF and netlist before extraction
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v

# Stream the GDS as the release's finish does
set lyt $build_dir/6_final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt --lef-files {*}[platform_lefs] --reference-dir $build_dir
set gds_files [lmap vt $vt_list {file join $platform_dir gds asap7sc7p5t_28_$vt_tag($vt)_220121a.gds}]
lappend gds_files {*}$extra_gds
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$build_dir/6_final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) flow/stages/check_gds.py $build_dir/6_final.gds $build_dir/6_final.def $design \
  $::env(GDS_ALLOW_EMPTY) >@ stdout 2>@ stderr

# Extract, and time both corners and modes on the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/6_final.spef
write_spef $spef
file delete $design.totCap
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints func
report_stage 6_final

# Report the new path, then the worst paths of each mode and corner
set path_report $report_dir/6_final_path.rpt
utl::redirectFileBegin $path_report
foreach corner {SS FF} {
  puts "func $corner, rst_n to the ob_tvalid register"
  report_checks -scenes $corner -path_delay max -through [get_pins eco1_tvalid_reset/B] \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
  report_checks -scenes $corner -path_delay min -through [get_pins eco1_tvalid_reset/B] -digits 1
}
utl::redirectFileEnd
set slack [get_property [lindex [find_timing_paths -path_delay max -through [get_pins eco1_tvalid_reset/B] -sort_by_slack] 0] slack]
puts [format "eco1: rst_n to ob_tvalid setup slack once routed and extracted %.1f ps" $slack]
foreach mode {func shift} {
  read_constraints $mode
  utl::redirectFileAppendBegin $report_dir/6_final.rpt
  foreach corner {SS FF} {
    foreach {check name} {max setup min hold} {
      puts "$mode $corner $name"
      report_checks -scenes $corner -path_delay $check -format slack_only -digits 1
    }
  }
  utl::redirectFileEnd
}
read_constraints func
report_clock_arrivals 6_final
write_picture 6_final
