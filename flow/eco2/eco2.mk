# Spare cells of release 1.2 on both levels' signed-off databases

ECO2_DIR := $(BUILD)/cfa_eco2
ECO2_SLICE_DIR := $(BUILD)/cfa_slice_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/cfa_eco2/*.patch))

# Patched copy of the sources: the released files with release 1.1's patches and then release 1.2's, in order
$(ECO2_DIR)/src.sha: FORCE
	$(call write_stamp,$@,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO1_SOURCES),)

$(ECO2_SRC)/patched: $(ECO2_DIR)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model formal tests $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  echo "cfa_eco2: apply $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch; \
	done
	@touch $@

.PHONY: cfa_eco2-src
cfa_eco2-src: $(ECO2_SRC)/patched

# Stages of level $(1) on the signed-off database in folder $(2): the groups placed, the tie nets routed, then fill,
# GDS, netlist and parasitics. The finish also restarts when the files in $(3) change. $(4) names the slice views
# that the stages read, as a path from the released slice's folder.
define spare_rules
$$(BUILD)/$(1)_eco2/1_place.sha: $(2)/6_final.sha FORCE
	$$(call write_stamp,$$@,$$< flow/eco2/spares.tcl flow/eco2/place.tcl $$(LIB_FILES) $$($(1)_SETUP),)

$$(BUILD)/$(1)_eco2/1_place.odb: $$(BUILD)/$(1)_eco2/1_place.sha | $(2)/6_final.odb
	@mkdir -p $$(BUILD)/$(1)_eco2/logs
	@echo "stage: $(1)_eco2 place"
	BLOCK=$(1) SPARE_START=$(2)/6_final.odb SLICE_VIEWS=views_final $$(OPENROAD) flow/eco2/place.tcl 2>&1 \
	  | tee $$(BUILD)/$(1)_eco2/logs/place.log

$$(BUILD)/$(1)_eco2/2_route.sha: $$(BUILD)/$(1)_eco2/1_place.sha FORCE
	$$(call write_stamp,$$@,$$< flow/eco2/route.tcl,)

$$(BUILD)/$(1)_eco2/2_route.odb: $$(BUILD)/$(1)_eco2/2_route.sha | $$(BUILD)/$(1)_eco2/1_place.odb
	@echo "stage: $(1)_eco2 route"
	BLOCK=$(1) SPARE_START=$(2)/6_final.odb SLICE_VIEWS=views_final $$(OPENROAD) flow/eco2/route.tcl 2>&1 \
	  | tee $$(BUILD)/$(1)_eco2/logs/route.log

$$(BUILD)/$(1)_eco2/6_final.sha: $$(BUILD)/$(1)_eco2/2_route.sha $(3) FORCE
	$$(call write_stamp,$$@,$$< $(3) flow/eco2/finish.tcl flow/stages/check_gds.py constraints/$(1).shift.sdc,)

$$(BUILD)/$(1)_eco2/6_final.odb: $$(BUILD)/$(1)_eco2/6_final.sha | $$(BUILD)/$(1)_eco2/2_route.odb
	@echo "stage: $(1)_eco2 finish"
	BLOCK=$(1) SLICE_VIEWS=$(4) $$(OPENROAD) flow/eco2/finish.tcl 2>&1 | tee $$(BUILD)/$(1)_eco2/logs/finish.log

.PHONY: $(1)_eco2-place $(1)_eco2-route $(1)_eco2-final
$(1)_eco2-place: $$(BUILD)/$(1)_eco2/1_place.odb
$(1)_eco2-route: $$(BUILD)/$(1)_eco2/2_route.odb
$(1)_eco2-final: $$(BUILD)/$(1)_eco2/6_final.odb
endef

# The slice's spares go on release 1.0's slice, which release 1.1 kept. The top's go on release 1.1's top, and its
# finish streams the spare slice's layout and times the top with the spare slice's views.
$(eval $(call spare_rules,cfa_slice,$(cfa_slice_DIR),,views_final))
$(eval $(call spare_rules,cfa,$(ECO1_DIR),$(ECO2_SLICE_DIR)/6_final.sha $(ECO2_SLICE_DIR)/views_final.sha,../cfa_slice_eco2/views_final))

# Abstract and timing models of the spare slice, one openroad session a corner, with the release's view script on a
# copy of the final database without the spares and on the final parasitics
$(ECO2_SLICE_DIR)/views_final.sha: $(ECO2_SLICE_DIR)/6_final.sha FORCE
	$(call write_stamp,$@,$< flow/eco2/view_database.tcl flow/stages/views.tcl $(LIB_FILES) $(cfa_slice_SETUP),)

$(ECO2_SLICE_DIR)/views_final/cfa_slice.lef: $(ECO2_SLICE_DIR)/views_final.sha | $(ECO2_SLICE_DIR)/6_final.odb
	@mkdir -p $(ECO2_SLICE_DIR)/views_final $(ECO2_SLICE_DIR)/logs
	@echo "stage: cfa_slice_eco2 view_database"
	BLOCK=cfa_slice $(OPENROAD) flow/eco2/view_database.tcl 2>&1 | tee $(ECO2_SLICE_DIR)/logs/view_database.log
	for corner in SS TT FF; do \
	  echo "stage: cfa_slice_eco2 views_final $$corner"; \
	  BLOCK=cfa_slice VIEW_STAGE=../cfa_slice_eco2/6_final_views VIEW_CORNER=$$corner \
	    VIEW_DIR=../cfa_slice_eco2/views_final VIEW_CLOCK_TREE=1 VIEW_SPEF=$(ECO2_SLICE_DIR)/6_final.spef \
	    $(OPENROAD) flow/stages/views.tcl 2>&1 | tee $(ECO2_SLICE_DIR)/logs/views_final_$$corner.log; \
	done

.PHONY: cfa_slice_eco2-views
cfa_slice_eco2-views: $(ECO2_SLICE_DIR)/views_final/cfa_slice.lef

# The top's finish needs the spare slice's views
$(ECO2_DIR)/6_final.odb: | $(ECO2_SLICE_DIR)/views_final/cfa_slice.lef $(ECO2_SLICE_DIR)/6_final.odb

# Sign-off of each level; the top's levels check reads the spare slice's own run
.PHONY: signoff-cfa_slice_eco2 signoff-cfa_eco2
signoff-cfa_slice_eco2: cfa_slice_eco2-final cfa_slice_eco2-views macro-views
	@echo "signoff: cfa_slice_eco2"
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/cfa_slice_eco2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cfa_slice_eco2 2>&1 \
	  | tee $(BUILD)/signoff_cfa_slice_eco2.log || true

signoff-cfa_eco2: cfa_eco2-final cfa_eco1-synth cfa_eco1-src macro-views signoff-cfa_slice_eco2
	@echo "signoff: cfa_eco2"
	signoff run signoff/cfa_eco2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cfa_eco2 2>&1 \
	  | tee $(BUILD)/signoff_cfa_eco2.log || true
