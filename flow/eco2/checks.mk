# Own checks of the spare databases of release 1.2

.PHONY: cfa_eco2-own-checks cfa_eco2-check-flat cfa_eco2-check-clock cfa_eco2-check-scan cfa_eco2-check-four-state \
  cfa_slice_eco2-check-views cfa_slice_eco2-check-spares cfa_eco2-check-spares cfa_eco2-check-spare-faults help-eco2

ECO2_TOP_NETLIST := $(ECO2_DIR)/6_final.v
ECO2_TOP_SPEF := $(ECO2_DIR)/6_final.spef
ECO2_SLICE_NETLIST := $(ECO2_SLICE_DIR)/6_final.v
ECO2_SLICE_SPEF := $(ECO2_SLICE_DIR)/6_final.spef

help: help-eco2
help-eco2:
	@echo "make cfa_eco2-own-checks   flat timing, clock tree, scan shift, four-state, slice views and spare reports of"
	@echo "    release 1.2, each result in build/cfa_eco2/own_checks.log"
	@echo "make cfa_eco2-check-spare-faults   the spare report on two damaged copies of the spare slice, which must fail"
	@echo "make handoff   release 1.2 views and spare reports into build/handoff/1.2 (HANDOFF_RELEASE=1.1 or 1.0 for those)"

# Flat timing and clock tree of the spare top with the spare slice, into build/cfa_eco2/flat
ECO2_FLAT := FLAT_DIR=$(ECO2_DIR)/flat FLAT_TOP_NETLIST=$(ECO2_TOP_NETLIST) FLAT_TOP_SPEF=$(ECO2_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(ECO2_SLICE_NETLIST) FLAT_SLICE_SPEF=$(ECO2_SLICE_SPEF)

cfa_eco2-check-flat:
	$(call require_inputs,$@,$(ECO2_TOP_NETLIST) $(ECO2_TOP_SPEF) $(ECO2_SLICE_NETLIST) $(ECO2_SLICE_SPEF))
	$(MAKE) --no-print-directory check-flat $(ECO2_FLAT)

cfa_eco2-check-clock:
	$(call require_inputs,$@,$(ECO2_TOP_NETLIST) $(ECO2_TOP_SPEF) $(ECO2_SLICE_NETLIST) $(ECO2_SLICE_SPEF))
	$(MAKE) --no-print-directory check-clock $(ECO2_FLAT)

# Shift through the chains of both spare netlists, with the copy's script, which counts the spare flip-flops apart
cfa_eco2-check-scan: $(ECO2_SRC)/patched
	$(call require_inputs,$@,$(ECO2_TOP_NETLIST) $(ECO2_SLICE_NETLIST))
	cd $(ECO2_SRC) && tclsh tests/scan/run.tcl -top_netlist $(abspath $(ECO2_TOP_NETLIST)) \
	  -slice_netlist $(abspath $(ECO2_SLICE_NETLIST)) -out $(abspath $(ECO2_DIR)/scan) 2>&1 \
	  | tee $(abspath $(ECO2_DIR)/scan.log)

# The copy's RTL from an unknown state through reset. The spares change no RTL, so this is release 1.1's run again.
cfa_eco2-check-four-state: $(ECO2_SRC)/patched
	cd $(ECO2_SRC) && tclsh tests/four_state/run.tcl -rtl rtl -out $(abspath $(ECO2_DIR)/four_state) 2>&1 \
	  | tee $(abspath $(ECO2_DIR)/four_state.log)

# The spare slice's abstract and timing models against the released slice's
cfa_slice_eco2-check-views:
	$(call require_inputs,$@,$(ECO2_SLICE_DIR)/views_final/cfa_slice.lef $(cfa_slice_DIR)/views_final/cfa_slice.lef)
	python3 flow/eco2/compare_views.py $(cfa_slice_DIR)/views_final $(ECO2_SLICE_DIR)/views_final \
	  $(ECO2_SLICE_DIR)/views_compare.rpt

# Spare report of each level's final database
cfa_slice_eco2-check-spares cfa_eco2-check-spares: %-check-spares:
	$(call require_inputs,$@,$(BUILD)/$*/6_final.odb)
	BLOCK=$(patsubst %_eco2,%,$*) $(OPENROAD) flow/eco2/spare_report.tcl 2>&1 | tee $(BUILD)/$*/spare_report.log

# The spare report must fail on the spare slice with one spare input cut, and with one group's flip-flop moved
# 20 um away from its grid point, and the views comparison on a copy of the views with one Liberty figure changed
cfa_eco2-check-spare-faults:
	$(call require_inputs,$@,$(ECO2_SLICE_DIR)/6_final.odb)
	@mkdir -p $(ECO2_SLICE_DIR)/spare_faults
	set -o pipefail; status=0; \
	for fault in cut_input moved_group; do \
	  BLOCK=cfa_slice SPARE_FAULT=$$fault SPARE_DB=$(ECO2_SLICE_DIR)/6_final.odb \
	    SPARE_FAULT_DB=$(ECO2_SLICE_DIR)/spare_faults/$$fault.odb \
	    $(OPENROAD) flow/eco2/spare_fault.tcl 2>&1 | tee $(ECO2_SLICE_DIR)/spare_faults/$$fault.log || status=1; \
	  if BLOCK=cfa_slice SPARE_DB=$(ECO2_SLICE_DIR)/spare_faults/$$fault.odb \
	    SPARE_REPORT=$(ECO2_SLICE_DIR)/spare_faults/$$fault.rpt \
	    $(OPENROAD) flow/eco2/spare_report.tcl > $(ECO2_SLICE_DIR)/spare_faults/$$fault.report.log 2>&1; then \
	    echo "cfa_eco2-check-spare-faults: the report passed the $$fault copy"; status=1; \
	  else \
	    grep '^spares: ' $(ECO2_SLICE_DIR)/spare_faults/$$fault.report.log | tail -n 3; \
	    grep -q '^spares: FAIL' $(ECO2_SLICE_DIR)/spare_faults/$$fault.report.log || status=1; \
	  fi; \
	done; \
	rm -rf $(ECO2_SLICE_DIR)/spare_faults/views; \
	cp -r $(ECO2_SLICE_DIR)/views_final $(ECO2_SLICE_DIR)/spare_faults/views; \
	sed -i '0,/values("/s//values("9/' $(ECO2_SLICE_DIR)/spare_faults/views/cfa_slice_SS.lib; \
	if python3 flow/eco2/compare_views.py $(cfa_slice_DIR)/views_final $(ECO2_SLICE_DIR)/spare_faults/views \
	  $(ECO2_SLICE_DIR)/spare_faults/views_compare.rpt > $(ECO2_SLICE_DIR)/spare_faults/views_compare.log 2>&1; then \
	  echo "cfa_eco2-check-spare-faults: the views comparison passed a damaged Liberty"; status=1; \
	else \
	  grep -m 2 '^failure' $(ECO2_SLICE_DIR)/spare_faults/views_compare.log; \
	fi; \
	if [ $$status -ne 0 ]; then echo "cfa_eco2-check-spare-faults: FAIL"; exit 1; fi; \
	echo "cfa_eco2-check-spare-faults: PASS, the report failed both damaged databases and the comparison a damaged view"

# Run every check, record each result and fail at the end when one failed
ECO2_OWN_CHECKS := cfa_eco2-check-four-state cfa_eco2-check-scan cfa_eco2-check-flat cfa_eco2-check-clock \
  cfa_slice_eco2-check-views cfa_slice_eco2-check-spares cfa_eco2-check-spares
cfa_eco2-own-checks:
	@mkdir -p $(ECO2_DIR)
	@: > $(ECO2_DIR)/own_checks.log; \
	for check in $(ECO2_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=fail; fi; \
	  echo "$$check $$result" | tee -a $(ECO2_DIR)/own_checks.log; \
	done; \
	if grep -q ' fail$$' $(ECO2_DIR)/own_checks.log; then echo "cfa_eco2-own-checks: FAIL"; exit 1; fi; \
	echo "cfa_eco2-own-checks: PASS"
