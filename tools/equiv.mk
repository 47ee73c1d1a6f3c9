# ============================================================================
# equiv.mk : equivalence of the last layout netlist
# ============================================================================
# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real build folder with its inputs one level below.
# Scan outputs leave both designs and scan enable is held low.
#
# Two proofs, both of which must pass. The layout netlist against the
# synthesized one pairs every register by name. The layout netlist against
# the RTL starts both designs from the resets and searches for register
# relations with the synthesis steps as hints. That search never ended
# while the directory kept its formats in an array written by part-select;
# with a register per slot it proves in about half a minute.

EQUIV_DIR      = $(BUILD)/equiv
EQUIV_NET     ?= $(FLOW_DIR)/3_place.v
EQUIV_WALL    ?= 600
EQUIV_LIBS     = $(SYNTH_LIBS)
comma         := ,
space         := $(empty) $(empty)
equiv_libs     = [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

.PHONY: equiv equiv-layout equiv-rtl

equiv: equiv-layout equiv-rtl

# ----------------------------------------------------------------------------
# Layout netlist against the synthesized netlist
# ----------------------------------------------------------------------------
equiv-layout: $(EQUIV_NET)
	@rm -rf $(EQUIV_DIR)/layout && mkdir -p $(EQUIV_DIR)/layout/in
	$(PYTHON) tools/netlist_without_ports.py $(SYNTH_DIR)/$(DESIGN).v $(EQUIV_DIR)/layout/in/synth.v scan_out
	$(PYTHON) tools/netlist_without_ports.py $(EQUIV_NET) $(EQUIV_DIR)/layout/in/net.v scan_out
	@{ echo "input_paths:"; \
	   echo "  - ['in/synth.v']"; \
	   echo "  - ['in/net.v']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: $(equiv_libs)"; \
	   echo "clock: ['core_clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/layout/job.yaml
	cd "$$(realpath $(EQUIV_DIR)/layout)" && $(PROVE) job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log | cut -c1-300; \
	  if [ $$status -ne 0 ]; then echo "equivalence of the layout netlist: not proved (exit $$status)"; exit 1; fi
	@echo "equivalence of the layout netlist to the synthesized netlist: proved"

# ----------------------------------------------------------------------------
# Layout netlist against the RTL
# ----------------------------------------------------------------------------
equiv-rtl: $(EQUIV_NET)
	@rm -rf $(EQUIV_DIR)/rtl && mkdir -p $(EQUIV_DIR)/rtl/in
	$(REFERENCE) --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/rtl/in/findings.txt -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL) > $(EQUIV_DIR)/rtl/reference.log 2>&1
	$(PYTHON) tools/netlist_without_ports.py $(EQUIV_NET) $(EQUIV_DIR)/rtl/in/net.v scan_out
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: $(equiv_libs)"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['$$(realpath $(SYNTH_DIR))/stages']"; \
	   echo "reset: {core_rst_n: 0, ring_rst_n: 0}"; \
	   echo "reset_cycles: 6"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/rtl/job.yaml
	cd "$$(realpath $(EQUIV_DIR)/rtl)" && $(PROVE) job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log | cut -c1-300; \
	  if [ $$status -ne 0 ]; then echo "equivalence of the layout netlist to the RTL: not proved (exit $$status)"; exit 1; fi
	@echo "equivalence of the layout netlist to the RTL: proved"
