# Own checks of the grade, run in the grade's folder

.PHONY: own-checks check-targets check-four-state check-egress check-scan check-spares check-pins check-slvt check-ir-split \
  check-faults

# Stop a check whose input is missing, naming it
define require_inputs
	@missing=""; \
	for file in $(2); do \
	  [ -s $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "$(1): missing input:$$missing"; echo "$(1): FAIL"; exit 1; fi
endef

# Floorplan and scan targets of the slice placed globally and of the top's floorplan
check-targets:
	$(call require_inputs,$@,cfa_slice/3_1_global.odb cfa/2_floorplan.odb)
	BLOCK=cfa_slice TARGET_STAGE=3_1_global $(OPENROAD) flow/check_targets.tcl 2>&1 | tee cfa_slice/logs/check_targets.log
	BLOCK=cfa TARGET_STAGE=2_floorplan $(OPENROAD) flow/check_targets.tcl 2>&1 | tee cfa/logs/check_targets.log

# The grade's RTL from an unknown state through reset
check-four-state:
	tclsh tests/four_state/run.tcl -rtl rtl -out four_state 2>&1 | tee four_state.log

# The grade's egress, in which ob_tready only takes the last select, against release 1.2's: every register and output
check-egress:
	$(call require_inputs,$@,rtl/cfa_egress.sv rtl_1.2/cfa_egress.sv)
	set -o pipefail; EGRESS_RELEASED=rtl_1.2 EGRESS_GRADE=rtl $(YOSYS) -c flow/1g2/egress_equivalence.tcl 2>&1 \
	  | tee egress.log | grep -E '^egress|Found [0-9]+|ERROR'

# Shift through every chain of both final netlists, with the copy's script, which counts the spare flip-flops apart
check-scan:
	$(call require_inputs,$@,cfa/6_final.v cfa_slice/6_final.v)
	tclsh tests/scan/run.tcl -top_netlist cfa/6_final.v -slice_netlist cfa_slice/6_final.v -out scan 2>&1 | tee scan.log

# Spare report of each level, against the grid points kept from its placement
check-spares:
	$(call require_inputs,$@,cfa_slice/6_final.odb cfa/6_final.odb)
	set -o pipefail; for level in cfa_slice cfa; do \
	  BLOCK=$$level SPARE_DB=$$level/6_final.odb SPARE_REPORT=$$level/spares.rpt $(OPENROAD) flow/eco2/spare_report.tcl \
	    2>&1 | tee $$level/spare_report.log; \
	done

# The top's pins, every one with its layer, edge and box, against release 1.2's
check-pins:
	$(call require_inputs,$@,cfa/6_final.odb)
	PIN_TABLE_ODB=cfa/6_final.odb PIN_TABLE=cfa/pins.txt $(OPENROAD) flow/1g2/pin_table.tcl
	grep -v '^#' flow/1g2/pins_1.2.txt | diff - cfa/pins.txt > cfa/pins.diff || \
	  { head -n 20 cfa/pins.diff; echo "check-pins: FAIL, the top's pins differ from release 1.2's"; exit 1; }
	@echo "check-pins: PASS, $$(wc -l < cfa/pins.txt) lines equal to release 1.2's"

# SLVT share, counts and leakage of each level
check-slvt:
	$(call require_inputs,$@,cfa_slice/6_final.odb cfa/6_final.odb)
	set -o pipefail; for level in cfa_slice cfa; do \
	  BLOCK=$$level SLVT_REPORT=$$level/slvt.rpt $(OPENROAD) flow/1g2/slvt_report.tcl 2>&1 | tee $$level/slvt.log; \
	done

# Static drop of both levels' sign-off runs against their shares and the 3% in all
SIGNOFF_DIR := ../signoff
check-ir-split:
	python3 flow/1g2/ir_split.py $(SIGNOFF_DIR)/cfa_slice_1g2/report.json $(SIGNOFF_DIR)/cfa_1g2/report.json

# Each own check above that the grade adds must fail on a damaged input: the pin comparison on the top with one pin
# moved by 0.2 um, the spare report with one grid point moved by 20 um, the SLVT report at a cap of 1%, and the IR
# split on a copy of the slice's sign-off report with 1.5% of drop, and the egress proof on an egress that loads the
# output register over a stalled beat
check-faults:
	$(call require_inputs,$@,cfa/6_final.odb cfa_slice/6_final.odb cfa_slice/spare_points.txt \
	  $(SIGNOFF_DIR)/cfa_slice_1g2/report.json $(SIGNOFF_DIR)/cfa_1g2/report.json)
	@mkdir -p faults
	set -o pipefail; status=0; \
	PIN_TABLE_ODB=cfa/6_final.odb PIN_TABLE=faults/pins.txt PIN_TABLE_FAULT='pt_tdata[0]' \
	  $(OPENROAD) flow/1g2/pin_table.tcl > faults/pins.log 2>&1 || status=1; \
	if grep -v '^#' flow/1g2/pins_1.2.txt | diff - faults/pins.txt > faults/pins.diff; then \
	  echo "check-faults: the pin comparison passed a moved pin"; status=1; \
	else echo "check-faults: pin comparison fails: $$(grep -c '^[<>]' faults/pins.diff) lines differ"; fi; \
	awk 'NR == 1 {$$1 += 20} {print}' cfa_slice/spare_points.txt > faults/spare_points.txt; \
	if BLOCK=cfa_slice SPARE_DB=cfa_slice/6_final.odb SPARE_POINTS=faults/spare_points.txt SPARE_REPORT=faults/spares.rpt \
	  $(OPENROAD) flow/eco2/spare_report.tcl > faults/spares.log 2>&1; then \
	  echo "check-faults: the spare report passed a moved grid point"; status=1; \
	else echo "check-faults: spare report fails: $$(grep -m 1 '^spares: spare' faults/spares.log)"; fi; \
	if BLOCK=cfa_slice SLVT_REPORT=faults/slvt.rpt SLVT_SHARE_LIMIT=0.01 \
	  $(OPENROAD) flow/1g2/slvt_report.tcl > faults/slvt.log 2>&1; then \
	  echo "check-faults: the SLVT report passed a cap of 1%"; status=1; \
	else echo "check-faults: SLVT report fails: $$(grep -m 1 'SLVT share' faults/slvt.log)"; fi; \
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['ir_drop_pct'] = 1.5; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(SIGNOFF_DIR)/cfa_slice_1g2/report.json faults/slice_report.json; \
	if python3 flow/1g2/ir_split.py faults/slice_report.json $(SIGNOFF_DIR)/cfa_1g2/report.json > faults/ir.log; then \
	  echo "check-faults: the IR split passed 1.5% in the slice"; status=1; \
	else echo "check-faults: IR split fails: $$(grep -m 1 'over' faults/ir.log)"; fi; \
	rm -rf faults/egress_rtl; cp -r rtl faults/egress_rtl; \
	sed -i 's/assign pop_stalled = !ob_tvalid && buffer_filled;/assign pop_stalled = buffer_filled;/' \
	  faults/egress_rtl/cfa_egress.sv; \
	if EGRESS_RELEASED=rtl_1.2 EGRESS_GRADE=faults/egress_rtl $(YOSYS) -c flow/1g2/egress_equivalence.tcl \
	  > faults/egress.log 2>&1; then \
	  echo "check-faults: the egress proof passed an egress that loads over a stalled beat"; status=1; \
	else echo "check-faults: egress proof fails: $$(grep -m 1 'ERROR' faults/egress.log)"; fi; \
	if [ $$status -ne 0 ]; then echo "check-faults: FAIL"; exit 1; fi; \
	echo "check-faults: PASS, every grade check failed on its damaged input"

# Run every check, record each result and fail at the end when one failed
OWN_CHECKS := check-targets check-four-state check-egress check-scan check-flat check-clock check-spares check-pins check-slvt \
  check-ir-split check-faults
own-checks:
	@: > own_checks.log; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then result=pass; else result=fail; fi; \
	  echo "$$check $$result" | tee -a own_checks.log; \
	done; \
	if grep -q ' fail$$' own_checks.log; then echo "own-checks: FAIL"; exit 1; fi; \
	echo "own-checks: PASS"
