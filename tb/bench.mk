# ============================================================================
# bench.mk : testbench targets outside the sign-off bench
# ============================================================================

RING_PAIR_DIR  := $(BUILD)/bench_ring_pair
RING_PAIR_TB   := tb/lce_tb_ring_master.sv tb/lce_tb_ring_pair.sv

.PHONY: bench-ring-pair

# ----------------------------------------------------------------------------
# Two lanes on one register ring
# ----------------------------------------------------------------------------
# The simulator's exit status alone is not trusted: the log must also end
# the run with the bench's pass line.
bench-ring-pair: $(RTL) $(SIM_MODELS) $(RING_PAIR_TB)
	@mkdir -p $(RING_PAIR_DIR)
	@status=0; \
	$(SIMULATE) $(SIM_FLAGS) $(RTL) $(SIM_MODELS) $(RING_PAIR_TB) --top lce_tb_ring_pair \
	  > $(RING_PAIR_DIR)/run.log 2>&1 || status=$$?; \
	cat $(RING_PAIR_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(RING_PAIR_DIR)/run.log; then \
	  echo "bench-ring-pair: failed (exit status $$status), see $(RING_PAIR_DIR)/run.log"; exit 1; \
	fi
