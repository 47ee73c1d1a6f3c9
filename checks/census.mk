# ============================================================================
# census.mk : starting figures of the 833.3 ps grade
# ============================================================================

CENSUS_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)_eco2
CENSUS_DB      ?= $(CENSUS_SIGNOFF)/layout/final.odb
CENSUS_DIR     ?= $(BUILD)/census
CENSUS_PERIOD  ?= 833.3
CENSUS_MODES   ?= func capture
CENSUS_WORST   ?= 20
OPENROAD       ?= openroad
PYTHON         ?= python3

# Sign-off's own timer reads the database, since the router's timer was seen
# to read up to 39 ps less than sign-off's table on the same parasitics.
CENSUS_TIMER   ?= $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: census grade-power

# ----------------------------------------------------------------------------
# Setup endpoints below the grade's margin
# ----------------------------------------------------------------------------
# One session a mode, side by side; the first mode is the census, the others
# are compared with it.
census:
	@mkdir -p $(CENSUS_DIR)
	rm -f $(CENSUS_DIR)/census_*
	sessions=""; \
	for mode in $(CENSUS_MODES); do \
	  CENSUS_SIGNOFF=$(abspath $(CENSUS_SIGNOFF)) CENSUS_DB=$(abspath $(CENSUS_DB)) CENSUS_MODE=$$mode \
	  CENSUS_PERIOD=$(CENSUS_PERIOD) CENSUS_OUT=$(abspath $(CENSUS_DIR)) \
	    $(CENSUS_TIMER) flow/census.tcl > $(CENSUS_DIR)/census_$$mode.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	[ -z "$$failed" ] || { grep -h 'census\|rror' $(CENSUS_DIR)/census_*.log | tail -20; exit 1; }
	$(PYTHON) flow/census.py --dir $(CENSUS_DIR) --signoff $(CENSUS_SIGNOFF) --modes $(CENSUS_MODES) \
	    --worst $(CENSUS_WORST) > $(CENSUS_DIR)/census.rpt; \
	  status=$$?; cat $(CENSUS_DIR)/census.rpt; exit $$status

# ----------------------------------------------------------------------------
# Power and IR drop by group
# ----------------------------------------------------------------------------
# Sign-off's power table of the same run, its dynamic part scaled to the
# grade's clock, and the SLVT leakage from the kit's Liberty.
GRADE_SIGNOFF  ?= $(CENSUS_SIGNOFF)
GRADE_PERIOD   ?= $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))
GRADE_SLVT     ?= 0.25

grade-power:
	$(PYTHON) checks/grade_power.py --instances $(GRADE_SIGNOFF)/power/instances.tsv \
	    --netlist $(GRADE_SIGNOFF)/layout/final.v --report $(GRADE_SIGNOFF)/report.json --lib-dir $(LIB_DIR) \
	    --period $(GRADE_PERIOD) --grade-period $(CENSUS_PERIOD) --slvt-share $(GRADE_SLVT) --macro-mw 3
