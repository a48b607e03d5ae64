# First functional ECO on the released top

ECO1_DIR := $(BUILD)/cfa_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/cfa_eco1/*.patch))
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py formal/* tests/*.py tests/cases/* \
  tests/four_state/* tests/scan/* tests/slice/*))

# Patched copy of the sources: the released files with the ECO's patches applied in order
$(ECO1_DIR)/src.sha: FORCE
	$(call write_stamp,$@,$(ECO1_PATCHES) $(ECO1_SOURCES),)

$(ECO1_SRC)/patched: $(ECO1_DIR)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model formal tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "cfa_eco1: apply $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch; \
	done
	@touch $@

.PHONY: cfa_eco1-src
cfa_eco1-src: $(ECO1_SRC)/patched

# Synthesis of the patched sources, which equivalence holds the ECO's final netlist to. It runs as the top's own
# synthesis does, with the slice as a black box.
ECO1_RTL := $(ECO1_SRC)/rtl/cfa_pkg.sv $(addprefix $(ECO1_SRC)/,$(filter-out rtl/cfa_pkg.sv,$(cfa_RTL)))

$(ECO1_DIR)/1_synth.sha: $(ECO1_DIR)/src.sha FORCE
	$(call write_stamp,$@,$< flow/synth.tcl,$(cfa_SYNTH))

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.sha | $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_DIR)/logs
	@echo "stage: cfa_eco1 synth"
	SYNTH_TOP=cfa SYNTH_NETLIST=$@ SYNTH_RTL="$(ECO1_RTL)" SYNTH_BLACKBOXES="$(cfa_BLACKBOXES)" \
	  SYNTH_MACROS="$(cfa_MACROS)" SYNTH_VT="$(cfa_SYNTH_VT)" SYNTH_PERIOD=$(cfa_PERIOD) \
	  $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(ECO1_DIR)/logs/synth.log | { grep --line-buffered -E '^[0-9]+\. Executing|ERROR' || true; }

# Stages on the released top: the new cells placed and the new path timed, the incremental route, then fill, GDS,
# netlist and parasitics. Each restarts when the content of its scripts or of the released top changes.
$(ECO1_DIR)/1_place.sha: $(cfa_DIR)/6_final.sha FORCE
	$(call write_stamp,$@,$< flow/eco1/edit.tcl flow/eco1/place.tcl $(LIB_FILES) $(cfa_SETUP),)

$(ECO1_DIR)/1_place.odb: $(ECO1_DIR)/1_place.sha | $(cfa_DIR)/6_final.odb
	@mkdir -p $(ECO1_DIR)/logs
	@echo "stage: cfa_eco1 place"
	BLOCK=cfa $(OPENROAD) flow/eco1/place.tcl 2>&1 | tee $(ECO1_DIR)/logs/place.log

$(ECO1_DIR)/2_route.sha: $(ECO1_DIR)/1_place.sha FORCE
	$(call write_stamp,$@,$< flow/eco1/route.tcl,)

$(ECO1_DIR)/2_route.odb: $(ECO1_DIR)/2_route.sha | $(ECO1_DIR)/1_place.odb
	@echo "stage: cfa_eco1 route"
	BLOCK=cfa $(OPENROAD) flow/eco1/route.tcl 2>&1 | tee $(ECO1_DIR)/logs/route.log

$(ECO1_DIR)/6_final.sha: $(ECO1_DIR)/2_route.sha FORCE
	$(call write_stamp,$@,$< flow/eco1/finish.tcl flow/stages/check_gds.py constraints/cfa.shift.sdc,)

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/6_final.sha | $(ECO1_DIR)/2_route.odb
	@echo "stage: cfa_eco1 finish"
	BLOCK=cfa $(OPENROAD) flow/eco1/finish.tcl 2>&1 | tee $(ECO1_DIR)/logs/finish.log

.PHONY: cfa_eco1-synth cfa_eco1-place cfa_eco1-route cfa_eco1-final
cfa_eco1-synth: $(ECO1_DIR)/1_synth.v
cfa_eco1-place: $(ECO1_DIR)/1_place.odb
cfa_eco1-route: $(ECO1_DIR)/2_route.odb
cfa_eco1-final: $(ECO1_DIR)/6_final.odb

# Sign-off of the ECO, whose levels check reads the released slice's own run
.PHONY: signoff-cfa_eco1
signoff-cfa_eco1: cfa_eco1-final cfa_eco1-synth macro-views signoff-cfa_slice
	@echo "signoff: cfa_eco1"
	signoff run signoff/cfa_eco1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cfa_eco1 2>&1 | tee $(BUILD)/signoff_cfa_eco1.log || true
