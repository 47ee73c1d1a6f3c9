# ============================================================================
# sources.mk : patched copies of the frozen sources
# ============================================================================

R13_DIR        := $(BUILD)/r13
R13_RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design_r13.json"))["files"]))')
ECO_DIR        := $(BUILD)/eco1
ECO_RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

RELEASE11_PATCHES := eco/rtl.patch eco/tb.patch eco/tb_ring_pair.patch
MENDS             := eco/rtl_mend.patch eco/tb_mend.patch

# Each RTL patch goes in before the bench patches, and each mend after the
# patch that it builds on.
R13_PATCHES := eco/rtl.patch eco/rtl_mend.patch eco/tb.patch eco/tb_ring_pair.patch eco/tb_mend.patch

# WITHOUT_MENDS=1 takes release 1.1's function through release 1.3's path,
# so that the layout can be tried before the mends exist.
ifneq ($(WITHOUT_MENDS),)
R13_PATCHES := $(RELEASE11_PATCHES)
TRIAL_NOTE  := @echo "release 1.3 trial: WITHOUT_MENDS is set, so $(R13_DIR) holds release 1.1's function, without $(MENDS)"
endif

.PHONY: r13-sources eco-sources

# ----------------------------------------------------------------------------
# Copy and patch
# ----------------------------------------------------------------------------
# rtl/ and tb/ stay as released; each change lives in its patches alone.
# $(1) folder, $(2) patches, $(3) stamp, $(4) a note for the log.
FROZEN_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f tb/*.mk tb/models/*.v))

define patched_copy
$(eval $(call stamp,$(3),$(FROZEN_SOURCES) $(wildcard $(2)) $(SOURCE_NOTE),$(SOURCE_NOTE)))
$(1)/sources.done: $(STAMPS)/$(3).sha
	@for patch in $(2); do \
	  test -f $$$$patch || { echo "$$$$patch is missing; WITHOUT_MENDS=1 builds release 1.1's function instead"; exit 1; }; \
	done
	rm -rf $(1)/rtl $(1)/tb
	@mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 -s --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	touch $$@
	$(4)
endef

# The mends' presence is part of the copy's stamp, so that switching
# WITHOUT_MENDS on or off copies again.
SOURCE_NOTE := $(R13_DIR)/patches
$(SOURCE_NOTE): FORCE
	@mkdir -p $(@D)
	@echo "$(R13_PATCHES)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

STAMPS_NOW := $(STAMPS)
STAMPS     := $(BUILD)/stamps
$(eval $(call patched_copy,$(R13_DIR),$(R13_PATCHES),r13_sources,$(TRIAL_NOTE)))
SOURCE_NOTE :=
$(eval $(call patched_copy,$(ECO_DIR),$(RELEASE11_PATCHES),eco_sources))
STAMPS     := $(STAMPS_NOW)

r13-sources: $(R13_DIR)/sources.done

eco-sources: $(ECO_DIR)/sources.done

$(R13_RTL): $(R13_DIR)/sources.done
$(ECO_RTL): $(ECO_DIR)/sources.done
