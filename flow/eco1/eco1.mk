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
