# Global placement and scan stitching

source flow/lib/flow.tcl

load_stage 2_floorplan
read_constraints func
set_routing

# Remove synthesis buffers, then place
remove_buffers
global_placement -density $place_density -timing_driven

# Drop the partial blockages, which guide only the global placer, because the detailed placer takes them as closed
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Chains by location, ending on the scan ports
stitch_scan_chains
check_constraints
check_supplies 0
estimate_parasitics -placement
report_stage 3_1_global
save_stage 3_1_global
