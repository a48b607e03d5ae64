# Spare stage fill, final database, GDS and routed timing

source flow/lib/flow.tcl
set build_dir build/${design}_eco2
set report_dir $build_dir/reports
file mkdir $report_dir

# The top is streamed with the spare slice's layout
if {$design eq "cfa"} {
  set extra_gds [list build/cfa_slice_eco2/6_final.gds]
}

read_db $build_dir/2_route.odb
read_corners {SS FF}
apply_dont_use
set_platform_rc
source flow/eco2/spares.tcl

# Fill the sites that the groups left open, with new names beside the release's fill
filler_placement -prefix SPARE_FILLER_ [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt_tag($vt) FILLERxp5_ASAP7_75t_$vt_tag($vt)}]]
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
write_picture 6_final

# Picture with the spare cells and a 4 um mark on each group drawn as pins are, over the plain picture's boxes
set channel [open $report_dir/6_final.boxes]
set boxes [read $channel]
close $channel
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group]} continue
  set box [$inst getBBox]
  append boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]\n"
  dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set mark [expr {2 * $units}]
dict for {group cell_boxes} $groups {
  set x [expr {round(([tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 0}]] + \
    [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 2}]]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 1}]] + \
    [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 3}]]) / 2.0)}]
  append boxes "pin [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]\n"
}
set channel [open $report_dir/6_final_spares.boxes w]
puts -nonewline $channel $boxes
close $channel
exec $::env(PYTHON_EXE) $flow_lib_dir/picture.py $report_dir/6_final_spares.boxes $report_dir/6_final_spares.png \
  >@ stdout 2>@ stderr
