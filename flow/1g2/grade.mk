# Release 2.0, the 1.2 GHz grade

# The grade is built in a folder of its own that holds release 1.2's sources with the grade's patches, the grade's
# constraints and settings, and links to the released flow, so that the released stage scripts build it unchanged
# and release 1.x's stamps never see it. Its databases lie in build/1g2/cfa_slice and build/1g2/cfa.
G2_DIR := $(BUILD)/1g2
G2_PATCHES := $(sort $(wildcard eco/cfa_1g2/*.patch))
G2_BLOCKS := cfa_slice cfa
G2_FLOW_LINKS := lib stages flat handoff 1g2 synth.tcl check_targets.tcl macro_liberty.py

# Patched copy of the sources: the released files with release 1.1's and 1.2's patches, then the grade's, in order
$(G2_DIR)/src.sha: FORCE
	$(call write_stamp,$@,$(ECO1_PATCHES) $(ECO2_PATCHES) $(G2_PATCHES) $(ECO1_SOURCES),)

$(G2_DIR)/patched: $(G2_DIR)/src.sha
	rm -rf $(addprefix $(G2_DIR)/,rtl tb model formal tests)
	cp -r rtl tb model formal tests $(G2_DIR)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(G2_PATCHES); do \
	  echo "1g2: apply $$patch"; \
	  patch -d $(G2_DIR) -p1 --forward --batch --no-backup-if-mismatch < $$patch; \
	done
	@touch $@

# Links of the grade's folder. Each level's folder links the released files, keeps the released settings as
# released_setup.tcl and takes the grade's settings as setup.tcl. The functional constraints are the grade's and
# the shift constraints the released ones, since scan shift stays at 200 MHz. Release 1.2's spare scripts are linked
# with the grade's spare settings in place of its own, which keep the grid points of the placement.
.PHONY: 1g2-links
1g2-links: $(G2_DIR)/patched
	mkdir -p $(G2_DIR)/flow $(G2_DIR)/constraints
	ln -sfn . $(G2_DIR)/build
	for entry in $(G2_FLOW_LINKS); do ln -sfn $(CURDIR)/flow/$$entry $(G2_DIR)/flow/$$entry; done
	if [ -L $(G2_DIR)/flow/eco2 ]; then rm $(G2_DIR)/flow/eco2; fi
	mkdir -p $(G2_DIR)/flow/eco2
	for file in flow/eco2/*; do ln -sfn $(CURDIR)/$$file $(G2_DIR)/$$file; done
	ln -sfn $(CURDIR)/flow/eco2/spares.tcl $(G2_DIR)/flow/eco2/released_spares.tcl
	ln -sfn $(CURDIR)/flow/1g2/spare_points.tcl $(G2_DIR)/flow/eco2/spares.tcl
	for block in $(G2_BLOCKS); do \
	  mkdir -p $(G2_DIR)/flow/$$block; \
	  for file in flow/$$block/*; do ln -sfn $(CURDIR)/$$file $(G2_DIR)/$$file; done; \
	  ln -sfn $(CURDIR)/flow/$$block/setup.tcl $(G2_DIR)/flow/$$block/released_setup.tcl; \
	  ln -sfn $(CURDIR)/flow/1g2/$$block.tcl $(G2_DIR)/flow/$$block/setup.tcl; \
	  ln -sfn $(CURDIR)/constraints/1g2/$$block.func.sdc $(G2_DIR)/constraints/$$block.func.sdc; \
	  ln -sfn $(CURDIR)/constraints/$$block.shift.sdc $(G2_DIR)/constraints/$$block.shift.sdc; \
	done

.PHONY: 1g2-src
1g2-src: 1g2-links

# Any stage of either level in the grade's folder, as 1g2-cfa_slice-place or 1g2-cfa-final
G2_MAKE = $(MAKE) --no-print-directory -C $(G2_DIR) -f $(CURDIR)/flow/1g2/workspace.mk THREADS=$(THREADS)
1g2-%: 1g2-links
	$(G2_MAKE) $*

# Failing setup endpoints by path class at the grade's clock (SS), for the slice alone and flat across both levels,
# from the routed netlists and parasitics named: release 1.2's by default, or the grade's with
# CLASS_SLICE=build/1g2/cfa_slice/6_final CLASS_TOP=build/1g2/cfa/6_final
CLASS_SLICE ?= $(BUILD)/cfa_slice_eco2/6_final
CLASS_TOP ?= $(BUILD)/cfa_eco2/6_final
CLASS_DIR ?= $(G2_DIR)/classes
.PHONY: 1g2-classes
1g2-classes: 1g2-links
	@mkdir -p $(CLASS_DIR)
	cd $(G2_DIR) && export FLAT_CORNER=SS FLAT_MODE=func CLASS_DIR=$(abspath $(CLASS_DIR)) \
	  FLAT_SLICE_NETLIST=$(abspath $(CLASS_SLICE)).v FLAT_SLICE_SPEF=$(abspath $(CLASS_SLICE)).spef \
	  FLAT_TOP_NETLIST=$(abspath $(CLASS_TOP)).v FLAT_TOP_SPEF=$(abspath $(CLASS_TOP)).spef && \
	  CLASS_LEVEL=slice CLASS_TAG=slice $(STA) flow/1g2/classes.tcl 2>&1 | tee $(abspath $(CLASS_DIR))/slice.log && \
	  CLASS_LEVEL=flat CLASS_TAG=flat $(STA) flow/1g2/classes.tcl 2>&1 | tee $(abspath $(CLASS_DIR))/flat.log

# Sign-off of the grade's levels. The slice's final views are built first, so that the top's stages and the slice's
# sign-off can run side by side under make -j2. The top's levels check reads the grade slice's own run.
.PHONY: signoff-cfa_slice_1g2 signoff-cfa_1g2 own-checks-1g2 signoff
1g2-cfa-final: 1g2-cfa_slice-views_final

signoff-cfa_slice_1g2: 1g2-cfa_slice-views_final macro-views
	@echo "signoff: cfa_slice_1g2"
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/cfa_slice_1g2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cfa_slice_1g2 2>&1 \
	  | tee $(BUILD)/signoff_cfa_slice_1g2.log || true

signoff-cfa_1g2: 1g2-cfa-final macro-views signoff-cfa_slice_1g2
	@echo "signoff: cfa_1g2"
	signoff run signoff/cfa_1g2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cfa_1g2 2>&1 | tee $(BUILD)/signoff_cfa_1g2.log || true

# Own checks of the grade, after both sign-offs, whose static drop the IR split reads. A failed check does not stop
# make; the signoff target reads each result from the grade's own log.
own-checks-1g2: signoff-cfa_slice_1g2 signoff-cfa_1g2
	-$(G2_MAKE) own-checks

# Release 2.0: both levels of the grade from synthesis to GDS, their sign-off and the grade's own checks. The target
# fails at the end if either level or any check failed.
signoff: signoff-cfa_slice_1g2 signoff-cfa_1g2 own-checks-1g2
	@failed=""; \
	for config in cfa_slice_1g2 cfa_1g2; do \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	[ -f $(G2_DIR)/own_checks.log ] || failed="$$failed own-checks"; \
	if grep -q ' fail$$' $(G2_DIR)/own_checks.log 2>/dev/null; then \
	  failed="$$failed $$(grep ' fail$$' $(G2_DIR)/own_checks.log | cut -d' ' -f1 | tr '\n' ' ')"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: both sign-offs of release 2.0 pass and every own check of the grade passes"
