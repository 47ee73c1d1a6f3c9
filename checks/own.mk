# ============================================================================
# own.mk : scan shift, reset, clock skew and Vt mix checks
# ============================================================================

BUILD         ?= build
FLOW_DIR      ?= $(BUILD)/flow
PYTHON        ?= python3
OPENROAD      ?= openroad
CHECK_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
SIM_MODELS    ?= tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v
RESET_DESIGN  ?= design.json

# Routed database first, else the placed or clock tree one
SCAN_NETLIST  ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.v $(FLOW_DIR)/3_place.v) $(FLOW_DIR)/6_final.v)
SKEW_DEF      ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.def $(FLOW_DIR)/4_cts.def) $(FLOW_DIR)/6_final.def)

# A routed database is judged on its extracted wires. The placement estimate
# prices the M6 and M7 trunks at the default clock wire resistance, about
# four times their own, which makes far branches of the tree look late.
SKEW_SPEF     ?= $(if $(filter %6_final.def,$(SKEW_DEF)),$(FLOW_DIR)/6_final.spef)
VT_INPUT      ?= $(SCAN_NETLIST)

SKEW_RUN       = CHECK_LEF_DIR=$(CHECK_LEF_DIR) CHECK_DEF=$(SKEW_DEF) CHECK_SPEF=$(SKEW_SPEF) \
                 CHECK_REPORT_DIR=$(BUILD)/clock_skew $(OPENROAD) -exit -no_init

.PHONY: check-scan check-scan-selftest check-reset check-reset-selftest \
        check-skew check-skew-selftest check-vt check-vt-selftest

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
check-scan:
	$(PYTHON) checks/scan_shift.py --simulate "$(SIMULATE) $(SIM_FLAGS)" --models "$(SIM_MODELS)" \
	    --netlist $(SCAN_NETLIST) --out $(BUILD)/scan_shift

check-scan-selftest:
	$(PYTHON) checks/scan_shift.py --simulate "$(SIMULATE) $(SIM_FLAGS)" --models "$(SIM_MODELS)" \
	    --netlist $(SCAN_NETLIST) --out $(BUILD)/scan_shift --selftest

# ----------------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------------
check-reset:
	$(PYTHON) checks/reset_check.py --simulate "$(SIMULATE) $(SIM_FLAGS)" --models "$(SIM_MODELS)" \
	    --design $(RESET_DESIGN) --out $(BUILD)/reset_check

check-reset-selftest:
	$(PYTHON) checks/reset_check.py --simulate "$(SIMULATE) $(SIM_FLAGS)" --models "$(SIM_MODELS)" \
	    --design $(RESET_DESIGN) --out $(BUILD)/reset_check --selftest

# ----------------------------------------------------------------------------
# Clock skew and port register spread
# ----------------------------------------------------------------------------
# The script runs SS, TT and FF side by side, each in a session of its own;
# the self-test damages the tree at TT.
check-skew: $(SKEW_SPEF)
	$(SKEW_RUN) checks/clock_skew.tcl

check-skew-selftest: $(SKEW_SPEF)
	CHECK_CORNER=TT CHECK_SELFTEST=1 $(SKEW_RUN) -threads 1 checks/clock_skew.tcl

# ----------------------------------------------------------------------------
# Threshold flavour mix
# ----------------------------------------------------------------------------
check-vt:
	$(PYTHON) checks/vt_mix.py --input $(VT_INPUT) --out $(BUILD)/vt_mix

check-vt-selftest:
	$(PYTHON) checks/vt_mix.py --input $(VT_INPUT) --out $(BUILD)/vt_mix --selftest
