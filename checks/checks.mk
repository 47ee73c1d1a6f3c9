# ============================================================================
# checks.mk : floorplan targets and product rules on the layout
# ============================================================================

FLOW_DIR      ?= build/flow
OPENROAD      ?= openroad
CHECK_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
PLACED_DEF    ?= $(FLOW_DIR)/3_place.def
RULES_DEF     ?= $(FLOW_DIR)/6_final.def
RULES_STAGE   ?= routed

CHECK_RUN      = CHECK_LEF_DIR=$(CHECK_LEF_DIR) $(OPENROAD) -exit -no_init

.PHONY: check-floorplan check-floorplan-selftest check-rules check-rules-selftest

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan: $(FLOW_DIR)/3_place.odb
	CHECK_DEF=$(PLACED_DEF) $(CHECK_RUN) checks/floorplan_targets.tcl

check-floorplan-selftest: $(FLOW_DIR)/3_place.odb
	CHECK_DEF=$(PLACED_DEF) CHECK_SELFTEST=1 $(CHECK_RUN) checks/floorplan_targets.tcl

# ----------------------------------------------------------------------------
# Product rules
# ----------------------------------------------------------------------------
# RULES_STAGE=unrouted reports the clock trunk rule of a design without wires
# as not judged instead of failed.
check-rules:
	CHECK_DEF=$(RULES_DEF) CHECK_STAGE=$(RULES_STAGE) $(CHECK_RUN) checks/product_rules.tcl

check-rules-selftest:
	CHECK_DEF=$(RULES_DEF) CHECK_STAGE=$(RULES_STAGE) CHECK_SELFTEST=1 $(CHECK_RUN) checks/product_rules.tcl
