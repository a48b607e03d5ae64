# Stages of the 1.2 GHz grade, run in the grade's folder with the released stage rules

override cfa_PERIOD := 833

include flow/lib/stages.mk
include flow/1g2/cfa_slice.mk
include flow/cfa/block.mk
include flow/flat/flat.mk
include flow/1g2/checks.mk

# Hand-off of release 2.0 from this folder
G2_WORKSPACE := 1
HANDOFF_RELEASE := 2.0
include flow/handoff/handoff.mk

# Every stage also follows the released settings under the grade's and the grade's own stage scripts
G2_SCRIPTS := flow/1g2/spares.tcl flow/1g2/spare_clocks.tcl flow/1g2/spare_points.tcl flow/1g2/scan.tcl
cfa_slice_SETUP += flow/cfa_slice/released_setup.tcl $(G2_SCRIPTS)
cfa_SETUP += flow/cfa/released_setup.tcl $(G2_SCRIPTS) flow/1g2/ready_stem.tcl

# The top's placement runs the ready pads
$(BUILD)/cfa/3_place.sha: private cfa_SETUP += flow/1g2/ready_pads.tcl

# The clock balance of both levels runs the grade's port clock script, and every later stage follows its stamp
$(BUILD)/cfa_slice/4_2_balance.sha: private cfa_slice_SETUP += flow/1g2/port_clock.tcl
$(BUILD)/cfa/4_2_balance.sha: private cfa_SETUP += flow/1g2/port_clock.tcl flow/1g2/top_balance.tcl
