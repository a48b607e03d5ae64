# Slice of the 1.2 GHz grade

cfa_slice_RTL := rtl/cfa_pkg.sv $(sort $(wildcard rtl/cfa_slice*.sv)) rtl/cfa_regfile_128x64.sv rtl/cfa_clock_gate.sv
cfa_slice_BLACKBOXES :=
cfa_slice_MACROS := fakeregfile_128x64
cfa_slice_SYNTH_VT := LVT
cfa_slice_PERIOD := 833
cfa_slice_SYNTH := $(cfa_slice_BLACKBOXES) $(cfa_slice_MACROS) $(cfa_slice_SYNTH_VT) $(cfa_slice_PERIOD)

$(eval $(call block_rules,cfa_slice))

# Abstract and timing views of stage $(1) in folder $(2), one openroad session a corner, from a copy without the
# spares, whose tied clock pins have no arrival for the views' mean. $(3) adds the view script's settings.
define spare_free_views
$$(cfa_slice_DIR)/$(2).sha: $$(cfa_slice_DIR)/$(1).sha FORCE
	$$(call write_stamp,$$@,$$< flow/1g2/view_database.tcl flow/stages/views.tcl $$(LIB_FILES) $$(cfa_slice_SETUP),$(1) $(2))

$$(cfa_slice_DIR)/$(2)/cfa_slice.lef: $$(cfa_slice_DIR)/$(2).sha | $$(cfa_slice_DIR)/$(1).odb
	@mkdir -p $$(cfa_slice_DIR)/$(2) $$(cfa_slice_DIR)/logs
	@echo "stage: cfa_slice view_database $(1)"
	BLOCK=cfa_slice VIEW_SOURCE=$(1) $$(OPENROAD) flow/1g2/view_database.tcl 2>&1 | tee $$(cfa_slice_DIR)/logs/view_database_$(1).log
	for corner in SS TT FF; do \
	  echo "stage: cfa_slice $(2) $$$$corner"; \
	  BLOCK=cfa_slice VIEW_STAGE=$(1)_views VIEW_CORNER=$$$$corner $(3) \
	    $$(OPENROAD) flow/stages/views.tcl 2>&1 | tee $$(cfa_slice_DIR)/logs/$(2)_$$$$corner.log; \
	done

.PHONY: cfa_slice-$(2)
cfa_slice-$(2): $$(cfa_slice_DIR)/$(2)/cfa_slice.lef
endef

$(eval $(call spare_free_views,3_place,views,))
$(eval $(call spare_free_views,6_final,views_final,VIEW_DIR=views_final VIEW_CLOCK_TREE=1 VIEW_SPEF=$(cfa_slice_DIR)/6_final.spef))
