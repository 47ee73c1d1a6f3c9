# ============================================================================
# eco2.mk : capture timing and hold buffer recovery
# ============================================================================

ECO2           := eco2
ECO2_DIR       := $(BUILD)/$(ECO2)
ECO2_FLOW_DIR  := $(ECO2_DIR)/flow
CAPTURE_SDC    := constraints/capture.sdc
RECOVER_TCL    := $(FLOORPLAN_TCL) flow/recover.tcl flow/recover_timing.tcl flow/recover_check.tcl tools/hooks/pre_route.tcl
REPAIR_LISTS   := $(FLOW_DIR)/4_cts_repairs.tsv $(FLOW_DIR)/5_1_repairs.tsv $(FLOW_DIR)/6_eco_repairs.tsv

.PHONY: eco2 eco2-spef eco2-gds equiv-eco2 signoff-1.1

# ----------------------------------------------------------------------------
# Recovery on the release 1.1 database
# ----------------------------------------------------------------------------
# The release 1.0 stages list the cells that each repair step added or
# resized; the lists come with that database.
$(REPAIR_LISTS): $(FLOW_DIR)/6_final.odb

# Order of the removals (flow/recover.tcl): "runs" spends the fewest nets,
# whole runs of adjacent hold buffers first and single buffers only until
# the removals and the recovered cell area reach the goals of the sign-off
# configuration: at least 18,000 removals, and at most 15,736 um2 from
# release 1.1's 17,135.8 (run 027), with 20 um2 kept for buffers put back.
# "list" takes every buffer that timing allows in the repair steps' order,
# as runs 030 and 033 did.
RECOVER_ORDER    ?= runs
RECOVER_REMOVALS := 18000
RECOVER_AREA     := 1420
RECOVER_OPTIONS  := $(ECO2_DIR)/recover_options

# The options are a stage input: their file is rewritten only when they change.
$(RECOVER_OPTIONS): FORCE
	@mkdir -p $(@D)
	@echo "order=$(RECOVER_ORDER) removals=$(RECOVER_REMOVALS) area=$(RECOVER_AREA)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(eval $(call stamp,eco2_layout,$(ECO_FLOW_DIR)/6_final.odb $(REPAIR_LISTS) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(RECOVER_TCL) $(RECOVER_OPTIONS),$(ECO_FLOW_DIR)/6_final.odb $(REPAIR_LISTS) $(RECOVER_OPTIONS)))

eco2: $(ECO2_FLOW_DIR)/6_final.odb
$(ECO2_FLOW_DIR)/6_final.odb: $(STAMPS)/eco2_layout.sha
	@mkdir -p $(ECO2_FLOW_DIR)
	rm -f $(ECO2_FLOW_DIR)/6_final.odb $(ECO2_FLOW_DIR)/6_check_*.log
	FLOW_BUILD=$(abspath $(ECO2_FLOW_DIR)) FLOW_ECO_START=$(abspath $(ECO_FLOW_DIR))/6_final.odb \
	FLOW_REPAIR_LISTS="$(abspath $(REPAIR_LISTS))" \
	FLOW_RECOVER_ORDER=$(RECOVER_ORDER) FLOW_RECOVER_REMOVALS=$(RECOVER_REMOVALS) FLOW_RECOVER_AREA=$(RECOVER_AREA) \
	  $(PNR) flow/recover.tcl > $(ECO2_FLOW_DIR)/6_recover.log 2>&1 \
	  || { grep '^recover' $(ECO2_FLOW_DIR)/6_recover.log; tail -30 $(ECO2_FLOW_DIR)/6_recover.log; exit 1; }
	@sed -n '/^recover before:/,/^recover: /p;/^recover:/p' $(ECO2_FLOW_DIR)/6_recover.log \
	  | grep -v '^wrote\|^\[' | uniq || true
	for round in 1 2 3 4; do \
	  FLOW_BUILD=$(abspath $(ECO2_FLOW_DIR)) FLOW_CHECK_ROUND=$$round \
	    $(PNR) flow/recover_check.tcl > $(ECO2_FLOW_DIR)/6_check_$$round.log 2>&1 \
	    || { grep '^recover' $(ECO2_FLOW_DIR)/6_check_$$round.log; tail -30 $(ECO2_FLOW_DIR)/6_check_$$round.log; exit 1; }; \
	  test -f $(ECO2_FLOW_DIR)/6_recover_again || break; \
	done
	@sed -n '/^recover after:/,/^recover: [em]/p;/^recover:/p' $(ECO2_FLOW_DIR)/6_check_*.log \
	  | grep -v '^wrote\|^\[' | uniq || true
	test -f $(ECO2_FLOW_DIR)/6_final.odb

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

# ----------------------------------------------------------------------------
# Starting and final figures
# ----------------------------------------------------------------------------
# Hold spread and repair cells of a database, one session a mode, and
# sign-off's power table of a run by group and unit.
HOLD_FLOW_DIR  ?= $(ECO2_FLOW_DIR)
POWER_SIGNOFF  ?= $(BUILD)/signoff/$(DESIGN)_$(ECO2)
POWER_BEFORE   ?=

.PHONY: hold-table power-breakdown rerouted-nets removal-bound

hold-table: $(HOLD_FLOW_DIR)/6_final.odb $(HOLD_FLOW_DIR)/6_final.spef $(REPAIR_LISTS)
	for mode in func shift capture; do \
	  FLOW_BUILD=$(abspath $(HOLD_FLOW_DIR)) FLOW_HOLD_MODE=$$mode \
	  FLOW_REPAIR_LISTS="cts $(abspath $(FLOW_DIR))/4_cts_repairs.tsv route $(abspath $(FLOW_DIR))/5_1_repairs.tsv \
	                     eco $(abspath $(FLOW_DIR))/6_eco_repairs.tsv" \
	    $(PNR) flow/hold_table.tcl > $(HOLD_FLOW_DIR)/hold_table_$$mode.log 2>&1 \
	    || { tail -20 $(HOLD_FLOW_DIR)/hold_table_$$mode.log; exit 1; }; \
	  cat $(HOLD_FLOW_DIR)/hold_table_$$mode.rpt; \
	done

power-breakdown:
	$(PYTHON) checks/power_breakdown.py --macro-mw 3 \
	    --instances $(or $(POWER_BEFORE),$(POWER_SIGNOFF))/power/instances.tsv \
	    --netlist $(or $(POWER_BEFORE),$(POWER_SIGNOFF))/layout/final.v \
	    $(if $(POWER_BEFORE),--compare $(POWER_SIGNOFF)/power/instances.tsv \
	      --compare-netlist $(POWER_SIGNOFF)/layout/final.v) \
	    --repairs $(REPAIR_LISTS)

# Nets that the removals changed, and the most removals that the goal on
# nets allows with the runs of removed buffers as found
rerouted-nets: $(ECO2_FLOW_DIR)/6_final.odb
	$(PYTHON) eco/rerouted_nets.py --start $(ECO_FLOW_DIR)/6_final.v --final $(ECO2_FLOW_DIR)/6_final.v \
	    --config signoff/$(DESIGN)_$(ECO2).toml

# The most removals that timing and the nets goal allow together, from the
# hold slack and stage delay of every hold buffer of release 1.1, and what
# the runs order can reach
BOUND_DIR := $(ECO2_DIR)/bound
removal-bound: $(ECO_FLOW_DIR)/6_final.odb
	@mkdir -p $(BOUND_DIR)
	FLOW_BUILD=$(abspath $(BOUND_DIR)) FLOW_ECO_START=$(abspath $(ECO_FLOW_DIR))/6_final.odb \
	  $(PNR) flow/recover_bound.tcl > $(BOUND_DIR)/bound.log 2>&1 \
	  || { tail -20 $(BOUND_DIR)/bound.log; exit 1; }
	grep '^bound:' $(BOUND_DIR)/bound.log
	$(PYTHON) eco/removal_bound.py --table $(BOUND_DIR)/bound_buffers.tsv --config signoff/$(DESIGN)_$(ECO2).toml \
	    --runs-first --netlist $(ECO_FLOW_DIR)/6_final.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Release 1.2 keeps release 1.1's design and bench, which CI runs with that
# configuration; its own configuration is read and checked here.
.PHONY: signoff-ci-eco2
signoff-ci-eco2:
	signoff validate signoff/$(DESIGN)_$(ECO2).toml
