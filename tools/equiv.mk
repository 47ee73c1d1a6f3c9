# ============================================================================
# equiv.mk : equivalence of the last layout netlist against the RTL
# ============================================================================
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below. Scan
# outputs leave both designs and scan enable is held low. Both designs start
# from the resets, since the registers carry no power-up value; the hint
# path must hold no link and no '..'.

EQUIV_DIR   = $(BUILD)/equiv
EQUIV_NET  ?= $(FLOW_DIR)/3_place.v

equiv: $(EQUIV_NET)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1
	$(PYTHON) tools/netlist_without_ports.py $(EQUIV_NET) $(EQUIV_DIR)/in/net.v scan_out
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['$$(realpath $(SYNTH_DIR))/stages']"; \
	   echo "reset: {core_rst_n: 0, ring_rst_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(PROVE) job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status)"; exit 1; fi
	@echo "equivalence: proved"

EQUIV_WALL ?= 1500
comma := ,
space := $(empty) $(empty)
