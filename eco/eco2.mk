# ============================================================================
# eco2.mk : capture timing and hold buffer recovery
# ============================================================================

ECO2           := eco2
ECO2_DIR       := $(BUILD)/$(ECO2)
ECO2_FLOW_DIR  := $(ECO2_DIR)/flow
CAPTURE_SDC    := constraints/capture.sdc
RECOVER_TCL    := $(FLOORPLAN_TCL) flow/recover.tcl tools/hooks/pre_route.tcl
REPAIR_LISTS   := $(FLOW_DIR)/4_cts_repairs.tsv $(FLOW_DIR)/5_1_repairs.tsv $(FLOW_DIR)/6_eco_repairs.tsv

.PHONY: eco2 eco2-spef eco2-gds equiv-eco2 signoff-1.1

# ----------------------------------------------------------------------------
# Recovery on the release 1.1 database
# ----------------------------------------------------------------------------
# The release 1.0 stages list the cells that each repair step added or
# resized; the lists come with that database.
$(REPAIR_LISTS): $(FLOW_DIR)/6_final.odb

$(eval $(call stamp,eco2_layout,$(ECO_FLOW_DIR)/6_final.odb $(REPAIR_LISTS) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(RECOVER_TCL),$(ECO_FLOW_DIR)/6_final.odb $(REPAIR_LISTS)))

eco2: $(ECO2_FLOW_DIR)/6_final.odb
$(ECO2_FLOW_DIR)/6_final.odb: $(STAMPS)/eco2_layout.sha
	@mkdir -p $(ECO2_FLOW_DIR)
	FLOW_BUILD=$(abspath $(ECO2_FLOW_DIR)) FLOW_ECO_START=$(abspath $(ECO_FLOW_DIR))/6_final.odb \
	FLOW_REPAIR_LISTS="$(abspath $(REPAIR_LISTS))" \
	  $(PNR) flow/recover.tcl > $(ECO2_FLOW_DIR)/6_recover.log 2>&1 \
	  || { grep '^recover' $(ECO2_FLOW_DIR)/6_recover.log; tail -30 $(ECO2_FLOW_DIR)/6_recover.log; exit 1; }
	@sed -n '/^recover before:/,/^recover: [em]/p;/^recover:/p' $(ECO2_FLOW_DIR)/6_recover.log \
	  | grep -v '^wrote\|^\[' | uniq || true

eco2-spef: $(ECO2_FLOW_DIR)/6_final.spef
$(ECO2_FLOW_DIR)/6_final.spef: $(ECO2_FLOW_DIR)/6_final.odb flow/extract.tcl
	FLOW_BUILD=$(abspath $(ECO2_FLOW_DIR)) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(ECO2_FLOW_DIR)/6_extract.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW_DIR)/6_extract.log; exit 1; }

eco2-gds: $(ECO2_FLOW_DIR)/6_final.gds
$(ECO2_FLOW_DIR)/6_final.gds: $(ECO2_FLOW_DIR)/6_final.odb flow/gds.py
	$(call merge_gds,$(ECO2_FLOW_DIR))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Function is unchanged, so the recovered netlist is proved against release
# 1.1's synthesis and patched RTL.
equiv-eco2: $(ECO2_FLOW_DIR)/6_final.odb $(ECO_SYNTH_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory equiv EQUIV_NET=$(ECO2_FLOW_DIR)/6_final.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    RTL="$(ECO_RTL)" EQUIV_DIR=$(ECO2_DIR)/equiv
