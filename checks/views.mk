# ============================================================================
# views.mk : hand-off views read back once each
# ============================================================================

BUILD          ?= build
FLOW_DIR       ?= $(BUILD)/flow
VIEW_FLOW_DIR  ?= $(FLOW_DIR)
VIEW_CONFIG    ?= $(DESIGN)
VIEW_DIR       ?= $(BUILD)/views
STA            ?= sta
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_SLACK  ?= $(BUILD)/signoff_slack
VIEW_CHECK_DIR ?= $(BUILD)/views_check

VIEWS_CHECK = $(KLAYOUT_PYTHON) checks/views_check.py --views $(VIEW_DIR) --design $(DESIGN) \
              --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --committed $(VIEW_MODES:%=constraints/%.sdc) \
              --def $(VIEW_FLOW_DIR)/6_final.def --signoff $(SIGNOFF_SLACK)/report.json \
              --libs "$(VIEW_LIBS)" --lef-dir $(PLATFORM)/lef \
              --pnr "$(PNR)" --sta "$(STA) -no_splash -threads $(THREADS) -exit" --out $(VIEW_CHECK_DIR)

.PHONY: views-check views-check-selftest views-model-check views-model-check-selftest reset-bound signoff-slack

# ----------------------------------------------------------------------------
# Sign-off's slack of the routed database
# ----------------------------------------------------------------------------
# The figures that the SDC read-back must reproduce, from the same DEF.
signoff-slack: $(VIEW_FLOW_DIR)/6_final.def
	signoff run signoff/$(VIEW_CONFIG).toml --only slack -j $(THREADS) --out $(SIGNOFF_SLACK)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# GDS in KLayout; rule report parsed; LEF with each corner's Liberty in the
# router, placed as one instance in a chip, every block pin routed from the
# die's edge, and two chip nets routed across the block on reserved tracks;
# SDC of each mode and corner with the netlist and SPEF in OpenSTA, against
# sign-off's worst setup and hold; each corner's model against flat timing
# at every port.
views-check: $(VIEW_GATE_LIBS)
	$(VIEWS_CHECK)

views-check-selftest: $(VIEW_GATE_LIBS)
	$(VIEWS_CHECK) --selftest

# ----------------------------------------------------------------------------
# Timing models against flat timing
# ----------------------------------------------------------------------------
# The model items of views-check alone, one OpenSTA session a corner for the
# netlist with its SPEF and one for the model.
views-model-check: $(VIEW_GATE_LIBS)
	$(VIEWS_CHECK) --models

views-model-check-selftest: $(VIEW_GATE_LIBS)
	$(VIEWS_CHECK) --models --selftest

# ----------------------------------------------------------------------------
# Chip bound of the reset ports
# ----------------------------------------------------------------------------
# Flat setup slack of each reset port under the functional constraints, one
# OpenSTA session a corner, and the least of them rounded down to the ps.
reset-bound: $(VIEW_GATE_LIBS)
	$(VIEWS_CHECK) --reset-bound
