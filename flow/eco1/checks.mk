# Own checks and hand-off of the first functional ECO

.PHONY: cfa_eco1-own-checks cfa_eco1-check-flat cfa_eco1-check-clock cfa_eco1-check-scan cfa_eco1-check-four-state \
  help-eco1

# Final files of the ECO stage, and the released slice that they are timed with
ECO1_FINAL_DIR ?= $(ECO1_DIR)
ECO1_TOP_NETLIST = $(ECO1_FINAL_DIR)/6_final.v
ECO1_TOP_SPEF = $(ECO1_FINAL_DIR)/6_final.spef
ECO1_SLICE_NETLIST := $(BUILD)/cfa_slice/6_final.v
ECO1_SLICE_SPEF := $(BUILD)/cfa_slice/6_final.spef

help: help-eco1
help-eco1:
	@echo "make cfa_eco1-own-checks   flat timing, clock tree, scan shift and four-state checks of release 1.1 into"
	@echo "    build/cfa_eco1, each result in build/cfa_eco1/own_checks.log (ECO1_FINAL_DIR names the ECO's final files)"
	@echo "make handoff-1.1   release 1.1 views into build/handoff/1.1, the top's from the ECO database"
	@echo "make handoff-1.0   release 1.0 views from build/cfa into build/handoff/1.0 (same as HANDOFF_RELEASE=1.0)"

# Stop check $(1) with the names of its missing inputs $(2). The ECO's files are not prerequisites, so that a
# missing one fails the check instead of starting the ECO stage.
define require_inputs
	@missing=""; \
	for file in $(2); do \
	  [ -s $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "$(1): missing input:$$missing"; echo "$(1): FAIL"; exit 1; fi
endef

# Flat timing and clock tree of the ECO's top with the released slice
# The 1.0 rules run with every input and the output folder replaced, so that build/flat keeps 1.0's results.
ECO1_FLAT := FLAT_DIR=$(ECO1_DIR)/flat FLAT_TOP_NETLIST=$(ECO1_TOP_NETLIST) FLAT_TOP_SPEF=$(ECO1_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(ECO1_SLICE_NETLIST) FLAT_SLICE_SPEF=$(ECO1_SLICE_SPEF)

cfa_eco1-check-flat:
	$(call require_inputs,$@,$(ECO1_TOP_NETLIST) $(ECO1_TOP_SPEF) $(ECO1_SLICE_NETLIST) $(ECO1_SLICE_SPEF))
	$(MAKE) --no-print-directory check-flat $(ECO1_FLAT)

cfa_eco1-check-clock:
	$(call require_inputs,$@,$(ECO1_TOP_NETLIST) $(ECO1_TOP_SPEF) $(ECO1_SLICE_NETLIST) $(ECO1_SLICE_SPEF))
	$(MAKE) --no-print-directory check-clock $(ECO1_FLAT)

# Shift through the slice's chains and the ECO top's, with the patched copy's script and models
# The copy's scripts find their testbench and models by relative path, so they run from inside the copy.
cfa_eco1-check-scan: $(ECO1_SRC)/patched
	$(call require_inputs,$@,$(ECO1_TOP_NETLIST) $(ECO1_SLICE_NETLIST))
	@mkdir -p $(ECO1_DIR)
	cd $(ECO1_SRC) && tclsh tests/scan/run.tcl -top_netlist $(abspath $(ECO1_TOP_NETLIST)) \
	  -slice_netlist $(abspath $(ECO1_SLICE_NETLIST)) -out $(abspath $(ECO1_DIR)/scan) 2>&1 \
	  | tee $(abspath $(ECO1_DIR)/scan.log)

# Patched RTL from an unknown state through reset, with the copy's own script and testbench
cfa_eco1-check-four-state: $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_DIR)
	cd $(ECO1_SRC) && tclsh tests/four_state/run.tcl -rtl rtl -out $(abspath $(ECO1_DIR)/four_state) 2>&1 \
	  | tee $(abspath $(ECO1_DIR)/four_state.log)

# Run every check, record each result and fail at the end when one failed
ECO1_OWN_CHECKS := cfa_eco1-check-four-state cfa_eco1-check-scan cfa_eco1-check-flat cfa_eco1-check-clock
cfa_eco1-own-checks:
	@mkdir -p $(ECO1_DIR)
	@: > $(ECO1_DIR)/own_checks.log; \
	for check in $(ECO1_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=fail; fi; \
	  echo "$$check $$result" | tee -a $(ECO1_DIR)/own_checks.log; \
	done; \
	if grep -q ' fail$$' $(ECO1_DIR)/own_checks.log; then echo "cfa_eco1-own-checks: FAIL"; exit 1; fi; \
	echo "cfa_eco1-own-checks: PASS"
