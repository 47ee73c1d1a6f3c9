# ============================================================================
# census.mk : starting figures of the 833.3 ps grade
# ============================================================================

CENSUS_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)_$(ECO2)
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

.PHONY: census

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
