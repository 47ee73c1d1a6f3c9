# ============================================================================
# sources.mk : patched copies of the frozen sources
# ============================================================================

R15_DIR        := $(BUILD)/r15
R15_RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design_r15.json"))["files"]))')
ECO_DIR        := $(BUILD)/eco1
ECO_RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

RELEASE11_PATCHES := eco/rtl.patch eco/tb.patch eco/tb_ring_pair.patch
QUEUE_MEND        := eco/rtl_queue.patch

# Each RTL patch goes in before the bench patches, and each mend after the
# patch that it builds on. Releases 1.3 and 1.4 are the same list without
# the later patches, and build at their own tags.
R15_PATCHES := eco/rtl.patch eco/rtl_mend.patch eco/rtl_rate.patch eco/rtl_queue.patch \
               eco/tb.patch eco/tb_ring_pair.patch eco/tb_mend.patch eco/tb_rate.patch \
               eco/tb_queue.patch

# WITHOUT_QUEUE=1 puts release 1.4's function under release 1.5's bench, so
# that the bench's new runs can be seen to fail without the mend.
ifneq ($(WITHOUT_QUEUE),)
R15_PATCHES := $(filter-out $(QUEUE_MEND),$(R15_PATCHES))
TRIAL_NOTE  := @echo "WITHOUT_QUEUE is set, so $(R15_DIR) holds release 1.4's function, without $(QUEUE_MEND)"
endif

.PHONY: r15-sources eco-sources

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
# WITHOUT_QUEUE on or off copies again.
SOURCE_NOTE := $(R15_DIR)/patches
$(SOURCE_NOTE): FORCE
	@mkdir -p $(@D)
	@echo "$(R15_PATCHES)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

STAMPS_NOW := $(STAMPS)
STAMPS     := $(BUILD)/stamps
$(eval $(call patched_copy,$(R15_DIR),$(R15_PATCHES),r15_sources,$(TRIAL_NOTE)))
SOURCE_NOTE :=
$(eval $(call patched_copy,$(ECO_DIR),$(RELEASE11_PATCHES),eco_sources))
STAMPS     := $(STAMPS_NOW)

r15-sources: $(R15_DIR)/sources.done

eco-sources: $(ECO_DIR)/sources.done

$(R15_RTL): $(R15_DIR)/sources.done
$(ECO_RTL): $(ECO_DIR)/sources.done
