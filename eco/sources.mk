# ============================================================================
# sources.mk : patched copies of the frozen sources
# ============================================================================

R14_DIR        := $(BUILD)/r14
R14_RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design_r14.json"))["files"]))')
ECO_DIR        := $(BUILD)/eco1
ECO_RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

RELEASE11_PATCHES := eco/rtl.patch eco/tb.patch eco/tb_ring_pair.patch
RATE_MEND         := eco/rtl_rate.patch

# Each RTL patch goes in before the bench patches, and each mend after the
# patch that it builds on. Release 1.3 is the same list without the two rate
# patches, and builds at its own tag.
R14_PATCHES := eco/rtl.patch eco/rtl_mend.patch eco/rtl_rate.patch \
               eco/tb.patch eco/tb_ring_pair.patch eco/tb_mend.patch eco/tb_rate.patch

# WITHOUT_RATE=1 puts release 1.3's function under release 1.4's bench, so
# that the bench's rate runs can be seen to fail without the mend.
ifneq ($(WITHOUT_RATE),)
R14_PATCHES := $(filter-out $(RATE_MEND),$(R14_PATCHES))
TRIAL_NOTE  := @echo "WITHOUT_RATE is set, so $(R14_DIR) holds release 1.3's function, without $(RATE_MEND)"
endif

.PHONY: r14-sources eco-sources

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
	  test -f $$$$patch || { echo "$$$$patch is missing"; exit 1; }; \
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
SOURCE_NOTE := $(R14_DIR)/patches
$(SOURCE_NOTE): FORCE
	@mkdir -p $(@D)
	@echo "$(R14_PATCHES)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

STAMPS_NOW := $(STAMPS)
STAMPS     := $(BUILD)/stamps
$(eval $(call patched_copy,$(R14_DIR),$(R14_PATCHES),r14_sources,$(TRIAL_NOTE)))
SOURCE_NOTE :=
$(eval $(call patched_copy,$(ECO_DIR),$(RELEASE11_PATCHES),eco_sources))
STAMPS     := $(STAMPS_NOW)

r14-sources: $(R14_DIR)/sources.done

eco-sources: $(ECO_DIR)/sources.done

$(R14_RTL): $(R14_DIR)/sources.done
$(ECO_RTL): $(ECO_DIR)/sources.done
