# Olallieberry-CFA build

.DEFAULT_GOAL := help

include flow/lib/stages.mk
include flow/checks.mk
include flow/cfa_slice/block.mk
include flow/cfa/block.mk
include flow/flat/flat.mk
include flow/handoff/handoff.mk
include flow/eco1/eco1.mk
include flow/eco1/checks.mk
include flow/eco2/eco2.mk
include flow/eco2/checks.mk
include flow/1g2/grade.mk

.PHONY: help ci
help:
	@echo "make BLOCK-synth | BLOCK-floorplan | BLOCK-global | BLOCK-place | BLOCK-cts   (BLOCK is cfa_slice or cfa)"
	@echo "make BLOCK-check   global placement, then both modes' constraints on the stitched netlist"
	@echo "make cfa_slice-views   the slice's abstract and timing models for the top"
	@echo "make ci   the slice through global placement with its checks, and the top floorplan on the slice views"
	@echo "make check-targets   floorplan and scan targets of both levels"
	@echo "make check-four-state   no unknown control output after reset (Icarus)"
	@echo "make check-scan   shift through every chain of the placed slice and top"
	@echo "make check-flat   flat setup and hold of both levels and every slice bus segment, SS and FF, both modes"
	@echo "make check-clock   clock skew and insertion across both levels, SS, TT and FF"
	@echo "make signoff   release 2.0, the 1.2 GHz grade: both levels in build/1g2, their sign-off and own checks"
	@echo "make signoff-1.2 | signoff-1.1 | signoff-1.0   the sign-offs and own checks of an earlier release"
	@echo "make 1g2-cfa_slice-STAGE | 1g2-cfa-STAGE   a stage of the grade, such as 1g2-cfa_slice-place or 1g2-cfa-final"
	@echo "make 1g2-classes   failing setup endpoints by class at 0.833 ns (CLASS_SLICE, CLASS_TOP name the layouts)"
	@echo "make cfa_slice_eco2-final | cfa_eco2-final | cfa_slice_eco2-views   the spare stages of release 1.2"
	@echo "make cfa_eco1-src | cfa_eco1-synth | cfa_eco1-place | cfa_eco1-route | cfa_eco1-final   the ECO of 1.1"
	@echo "make macro-views   the memories' Liberty for the sign-off's power (kit view without its placeholder power)"
	@echo "make bus-plan-tables BUS_PLAN_RUN=...   the bus plan's slack tables from check-flat's report"
	@echo "make edge-pins EDGE_PINS_RUN=...   the edge pin tables of the integration notes from a top database"
	@echo "THREADS=4 by default"

ci: cfa_slice-check cfa-floorplan

# Floorplan and scan targets of the slice placed globally and of the top's floorplan
.PHONY: check-targets
check-targets: $(BUILD)/cfa_slice/3_1_global.odb $(BUILD)/cfa/2_floorplan.odb
	BLOCK=cfa_slice TARGET_STAGE=3_1_global $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(BUILD)/cfa_slice/logs/check_targets.log
	BLOCK=cfa TARGET_STAGE=2_floorplan $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(BUILD)/cfa/logs/check_targets.log

# Memory views for the sign-off's power, without the kit's placeholder internal power
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
.PHONY: macro-views
macro-views: $(BUILD)/kit/fakeregfile_128x64.lib $(BUILD)/kit/fakeram7_128x64.lib

$(BUILD)/kit/%.lib: $(KIT_LIB)/%.lib flow/macro_liberty.py
	@mkdir -p $(dir $@)
	python3 flow/macro_liberty.py $< $@

# Sign-off of one level. A failed sign-off does not stop make, so that every step runs; the signoff target reads
# each level's verdict from its log at the end. SIGNOFF_FLAGS passes --release or --record to both runs.
SIGNOFF_FLAGS ?=
.PHONY: signoff-cfa_slice signoff-cfa
signoff-cfa_slice: cfa_slice-final cfa_slice-views_final macro-views
	@echo "signoff: cfa_slice"
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/cfa_slice.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cfa_slice 2>&1 | tee $(BUILD)/signoff_cfa_slice.log || true

# The top's static IR check reads the slice's own sign-off run
signoff-cfa: cfa-final macro-views signoff-cfa_slice
	@echo "signoff: cfa"
	signoff run signoff/cfa.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cfa 2>&1 | tee $(BUILD)/signoff_cfa.log || true

# The project's own checks on both final levels, each one's result kept in build/own_checks.log
OWN_CHECKS := check-targets check-four-state check-scan check-flat check-clock
.PHONY: own-checks
own-checks: cfa_slice-final cfa-final
	@: > $(BUILD)/own_checks.log; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=fail; fi; \
	  echo "$$check $$result" | tee -a $(BUILD)/own_checks.log; \
	done

# Own checks of the ECO on its final database. A failed check does not stop make; the signoff target reads each
# result from the ECO's own log at the end.
.PHONY: own-checks-eco1
own-checks-eco1: cfa_eco1-final cfa_eco1-src
	-$(MAKE) --no-print-directory cfa_eco1-own-checks

# Release 1.0's levels to GDS and their sign-off and own checks
.PHONY: signoff-1.0
signoff-1.0: signoff-cfa_slice signoff-cfa own-checks
	@failed=""; \
	for config in cfa_slice cfa; do \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  grep -qx "$$check pass" $(BUILD)/own_checks.log || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1.0: not signed off:$$failed"; exit 1; fi; \
	echo "signoff-1.0: both sign-offs pass and every own check passes"

# Release 1.0's levels, then the ECO of release 1.1 on the released top, sign-off of all three and the own checks of
# both releases. With make -j2 the slice's sign-off runs beside the top's build, and the ECO beside the top's
# sign-off. The target fails at the end if any level or check failed.
.PHONY: signoff-1.1
signoff-1.1: signoff-cfa_slice signoff-cfa own-checks signoff-cfa_eco1 own-checks-eco1
	@failed=""; \
	for config in cfa_slice cfa cfa_eco1; do \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  grep -qx "$$check pass" $(BUILD)/own_checks.log || failed="$$failed $$check"; \
	done; \
	for check in $(ECO1_OWN_CHECKS); do \
	  grep -qx "$$check pass" $(ECO1_DIR)/own_checks.log || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1.1: not signed off:$$failed"; exit 1; fi; \
	echo "signoff-1.1: all three sign-offs pass and every own check of both releases passes"

# Own checks of release 1.2. A failed check does not stop make; the signoff target reads each result from the
# release's own log at the end.
.PHONY: own-checks-eco2
own-checks-eco2: cfa_eco2-final cfa_slice_eco2-views cfa_eco2-src
	-$(MAKE) --no-print-directory cfa_eco2-own-checks

# Release 1.2: the databases of releases 1.0 and 1.1 that it rests on, the spare groups on both levels, their
# sign-off and release 1.2's own checks. With make -j2 the slice's spare stages run beside the top's build. The
# target fails at the end if either level or any check failed.
.PHONY: signoff-1.2
signoff-1.2: signoff-cfa_slice_eco2 signoff-cfa_eco2 own-checks-eco2
	@failed=""; \
	for config in cfa_slice_eco2 cfa_eco2; do \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	for check in $(ECO2_OWN_CHECKS); do \
	  grep -qx "$$check pass" $(ECO2_DIR)/own_checks.log || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1.2: not signed off:$$failed"; exit 1; fi; \
	echo "signoff-1.2: both sign-offs of release 1.2 pass and every own check of release 1.2 passes"
