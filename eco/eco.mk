# ============================================================================
# eco.mk : store_raw change as a patch and a layout ECO
# ============================================================================

ECO            := eco1
ECO_DIR        := $(BUILD)/$(ECO)
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_FLOW_DIR   := $(ECO_DIR)/flow
ECO_PATCHES    := eco/rtl.patch eco/tb.patch eco/tb_ring_pair.patch
ECO_RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_EDIT_TCL   := flow/eco_store_raw.tcl

.PHONY: eco eco-sources eco-synth eco-spef eco-gds signoff-1.0 signoff-ci-eco equiv-eco

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------
# rtl/ and tb/ stay as released; the change lives in the patches alone.
$(eval $(call stamp,eco_sources,$(sort $(wildcard rtl/*.v tb/*.sv tb/*.f tb/*.mk tb/models/*.v)) $(ECO_PATCHES)))

eco-sources: $(ECO_DIR)/sources.done
$(ECO_DIR)/sources.done: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL): $(ECO_DIR)/sources.done

# ----------------------------------------------------------------------------
# Two-lane ring bench on the patched copy
# ----------------------------------------------------------------------------
# The locked bench target reads release 1.0's sources; these values point
# it at release 1.1's RTL and the ring bench patched for its CODING register.
bench-ring-pair: private RTL = $(ECO_RTL)
bench-ring-pair: private RING_PAIR_TB = $(ECO_DIR)/tb/lce_tb_ring_master.sv $(ECO_DIR)/tb/lce_tb_ring_pair.sv
bench-ring-pair: $(ECO_DIR)/sources.done

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The release's script and settings, so that the netlist differs only where
# the RTL does.
$(eval $(call stamp,eco_synth,$(ECO_DIR)/sources.done $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(ECO_DIR)/sources.done))

eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v
$(ECO_SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/eco_synth.sha
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL))

# ----------------------------------------------------------------------------
# Layout ECO on the release database
# ----------------------------------------------------------------------------
# The edit enters the post-route repair stage of the release flow, which
# reads the released database, repairs what the edit needs and routes only
# the nets on new, resized or moved cells.
$(eval $(call stamp,eco_layout,$(FLOW_DIR)/6_final.odb $(FUNC_SDC) $(ECO_TCL) $(ECO_EDIT_TCL),$(FLOW_DIR)/6_final.odb))

eco: $(ECO_FLOW_DIR)/6_final.odb
$(ECO_FLOW_DIR)/6_final.odb: $(STAMPS)/eco_layout.sha
	@mkdir -p $(ECO_FLOW_DIR)
	FLOW_BUILD=$(abspath $(ECO_FLOW_DIR)) FLOW_ECO_START=$(abspath $(FLOW_DIR))/6_final.odb \
	FLOW_ECO_EDIT=$(abspath $(ECO_EDIT_TCL)) \
	  $(PNR) flow/eco.tcl > $(ECO_FLOW_DIR)/6_eco.log 2>&1 \
	  || { tail -30 $(ECO_FLOW_DIR)/6_eco.log; exit 1; }
	@sed -n '/^eco edit:/p;/^eco before:/,/^eco: [em]/p' $(ECO_FLOW_DIR)/6_eco.log | grep -v '^wrote\|^\[' || true

eco-spef: $(ECO_FLOW_DIR)/6_final.spef
$(ECO_FLOW_DIR)/6_final.spef: $(ECO_FLOW_DIR)/6_final.odb flow/extract.tcl
	FLOW_BUILD=$(abspath $(ECO_FLOW_DIR)) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(ECO_FLOW_DIR)/6_extract.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/6_extract.log; exit 1; }

eco-gds: $(ECO_FLOW_DIR)/6_final.gds
$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.odb flow/gds.py
	$(call merge_gds,$(ECO_FLOW_DIR))

# ----------------------------------------------------------------------------
# Equivalence of the ECO's netlist
# ----------------------------------------------------------------------------
# The two proofs of the release, against the patched synthesis and the
# patched RTL.
equiv-eco: $(ECO_FLOW_DIR)/6_final.odb $(ECO_SYNTH_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory equiv EQUIV_NET=$(ECO_FLOW_DIR)/6_final.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    RTL="$(ECO_RTL)" EQUIV_DIR=$(ECO_DIR)/equiv

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The ECO's mutants run with make signoff, not here, to keep CI short.
signoff-ci-eco: $(ECO_DIR)/sources.done
	signoff run signoff/$(DESIGN)_$(ECO).toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff_ci_eco
