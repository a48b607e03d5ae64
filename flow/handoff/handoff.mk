# Hand-off views of both levels, bus plan tables and edge pin order

.PHONY: handoff handoff-1.0 handoff-1.1 handoff-1.2 bus-plan-tables edge-pins

# Release to hand off, and the folders of each level's final files for it. Release 1.1 is the first functional ECO
# on the routed top of 1.0 and keeps 1.0's slice. Release 1.2 adds spare groups to 1.0's slice and 1.1's top, and
# hands off each level's spare report too. Release 2.0, the 1.2 GHz grade, is handed off from the grade's folder,
# where its constraints and views lie.
HANDOFF_RELEASE ?= 2.0
HANDOFF_TOP_DIR.1.0 := $(BUILD)/cfa
HANDOFF_TOP_DIR.1.1 = $(ECO1_FINAL_DIR)
HANDOFF_TOP_DIR.1.2 = $(ECO2_DIR)
HANDOFF_TOP_DIR = $(HANDOFF_TOP_DIR.$(HANDOFF_RELEASE))
HANDOFF_SLICE_DIR.1.0 := $(BUILD)/cfa_slice
HANDOFF_SLICE_DIR.1.1 := $(BUILD)/cfa_slice
HANDOFF_SLICE_DIR.1.2 = $(ECO2_SLICE_DIR)
HANDOFF_SLICE_DIR = $(HANDOFF_SLICE_DIR.$(HANDOFF_RELEASE))
HANDOFF_SLICE_VIEWS.1.2 := ../cfa_slice_eco2/views_final
HANDOFF_SLICE_VIEWS = $(or $(HANDOFF_SLICE_VIEWS.$(HANDOFF_RELEASE)),views_final)
HANDOFF_SPARES.1.2 = $(ECO2_SLICE_DIR)/spares.rpt $(ECO2_DIR)/spares.rpt
HANDOFF_TOP_DIR.2.0 := $(BUILD)/cfa
HANDOFF_SLICE_DIR.2.0 := $(BUILD)/cfa_slice
HANDOFF_SPARES.2.0 := $(BUILD)/cfa_slice/spares.rpt $(BUILD)/cfa/spares.rpt
HANDOFF_SPARES = $(HANDOFF_SPARES.$(HANDOFF_RELEASE))
HANDOFF_DIR ?= $(BUILD)/handoff/$(HANDOFF_RELEASE)

# Runs of the final databases, for the manifest
HANDOFF_RUN ?=

# The final databases are not prerequisites, so that a missing one stops the hand-off instead of starting a
# routing run. Each level's views are made from its own 6_final files.
HANDOFF_SLICE = $(addprefix $(HANDOFF_SLICE_DIR)/,6_final.odb 6_final.gds 6_final.v 6_final.spef \
  views_final/cfa_slice.lef views_final/cfa_slice_SS.lib views_final/cfa_slice_TT.lib views_final/cfa_slice_FF.lib)
HANDOFF_TOP = $(addprefix $(HANDOFF_TOP_DIR)/,6_final.odb 6_final.gds 6_final.v 6_final.spef)
HANDOFF_SDC := $(foreach level,cfa_slice cfa,$(foreach mode,func shift,constraints/$(level).$(mode).sdc))

handoff-1.0 handoff-1.1 handoff-1.2: handoff-%:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=$*

# Release 2.0 from the project's root goes to the grade's folder, and the manifest there reads the project's commit
ifeq ($(HANDOFF_RELEASE)$(G2_WORKSPACE),2.0)
handoff: 1g2-links
	$(G2_MAKE) handoff HANDOFF_RELEASE=2.0 HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_GIT="GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR)"
else
handoff:
	@if [ -z "$(HANDOFF_TOP_DIR)" ]; then echo "handoff: no top database for release $(HANDOFF_RELEASE)"; \
	  echo "handoff: FAIL"; exit 1; fi
	@echo "handoff: release $(HANDOFF_RELEASE), top from $(HANDOFF_TOP_DIR)"
	@missing=""; \
	for file in $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_SDC) $(HANDOFF_SPARES); do \
	  [ -s $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff: missing input:$$missing"; echo "handoff: FAIL"; exit 1; fi
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/cfa_slice $(HANDOFF_DIR)/cfa $(HANDOFF_DIR)/logs
	@echo "handoff: slice layout, netlist, parasitics and views"
	cp $(HANDOFF_SLICE_DIR)/6_final.gds $(HANDOFF_DIR)/cfa_slice/cfa_slice.gds
	cp $(HANDOFF_SLICE_DIR)/6_final.v $(HANDOFF_DIR)/cfa_slice/cfa_slice.v
	cp $(HANDOFF_SLICE_DIR)/views_final/cfa_slice.lef $(HANDOFF_SLICE_DIR)/views_final/cfa_slice_*.lib $(HANDOFF_DIR)/cfa_slice/
	@echo "handoff: top layout and netlist"
	cp $(HANDOFF_TOP_DIR)/6_final.gds $(HANDOFF_DIR)/cfa/cfa.gds
	cp $(HANDOFF_TOP_DIR)/6_final.v $(HANDOFF_DIR)/cfa/cfa.v
	@# The platform's extraction rules have one process corner, so one SPEF serves SS, TT and FF; the corner names
	@# are hard links to it.
	cp $(HANDOFF_SLICE_DIR)/6_final.spef $(HANDOFF_DIR)/cfa_slice/cfa_slice_SS.spef
	cp $(HANDOFF_TOP_DIR)/6_final.spef $(HANDOFF_DIR)/cfa/cfa_SS.spef
	set -e; for level in cfa_slice cfa; do \
	  ln $(HANDOFF_DIR)/$$level/$${level}_SS.spef $(HANDOFF_DIR)/$$level/$${level}_TT.spef; \
	  ln $(HANDOFF_DIR)/$$level/$${level}_SS.spef $(HANDOFF_DIR)/$$level/$${level}_FF.spef; \
	done
	@echo "handoff: top abstract and timing models"
	set -o pipefail; for corner in SS TT FF; do \
	  BLOCK=cfa SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_BUILD_DIR=$(HANDOFF_TOP_DIR) \
	    HANDOFF_CORNER=$$corner \
	    $(OPENROAD) flow/handoff/top_views.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/top_views_$$corner.log || exit 1; \
	done
	@echo "handoff: constraints by mode"
	set -o pipefail; for level in cfa_slice cfa; do \
	  if [ $$level = cfa ]; then database_dir=$(HANDOFF_TOP_DIR); else database_dir=$(HANDOFF_SLICE_DIR); fi; \
	  for mode in func shift; do \
	    BLOCK=$$level SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_BUILD_DIR=$$database_dir \
	      HANDOFF_MODE=$$mode \
	      $(OPENROAD) flow/handoff/write_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/sdc_$${level}_$$mode.log || exit 1; \
	  done; \
	done
	@echo "handoff: edge pin order"
	set -o pipefail; EDGE_PINS_ODB=$(HANDOFF_TOP_DIR)/6_final.odb EDGE_PINS_DIR=$(HANDOFF_DIR)/cfa \
	  $(OPENROAD) flow/handoff/edge_pins.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/edge_pins.log
	@if [ -n "$(HANDOFF_SPARES)" ]; then echo "handoff: spare reports"; \
	  cp $(HANDOFF_SLICE_DIR)/spares.rpt $(HANDOFF_DIR)/cfa_slice/cfa_slice_spares.rpt; \
	  cp $(HANDOFF_TOP_DIR)/spares.rpt $(HANDOFF_DIR)/cfa/cfa_spares.rpt; fi
	$(HANDOFF_GIT) tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_RELEASE) $(HANDOFF_TOP_DIR) "$(HANDOFF_RUN)" \
	  $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_SDC) $(HANDOFF_SPARES)
	@echo "handoff: PASS, release $(HANDOFF_RELEASE) in $(HANDOFF_DIR)"
endif

# Slack tables of the bus plan from a check-flat report; BUS_PLAN_RUN names the run that made it
BUS_PLAN_RUN ?=
bus-plan-tables:
	@if [ -z "$(BUS_PLAN_RUN)" ]; then echo "bus-plan-tables: set BUS_PLAN_RUN to the run of the report"; exit 1; fi
	tclsh flow/handoff/bus_plan_tables.tcl $(FLAT_DIR)/flat_timing.csv "$(BUS_PLAN_RUN)" doc/bus_plan.rst

# Edge pin tables of the integration notes from a top database; EDGE_PINS_RUN names its run
EDGE_PINS_ODB ?= $(BUILD)/cfa/6_final.odb
EDGE_PINS_RUN ?=
edge-pins:
	@if [ -z "$(EDGE_PINS_RUN)" ]; then echo "edge-pins: set EDGE_PINS_RUN to the run of the database"; exit 1; fi
	@mkdir -p $(BUILD)/edge_pins
	set -o pipefail; EDGE_PINS_ODB=$(EDGE_PINS_ODB) EDGE_PINS_DIR=$(BUILD)/edge_pins \
	  EDGE_PINS_DOC=doc/integration.rst EDGE_PINS_RUN="$(EDGE_PINS_RUN)" \
	  $(OPENROAD) flow/handoff/edge_pins.tcl 2>&1 | tee $(BUILD)/edge_pins/edge_pins.log
