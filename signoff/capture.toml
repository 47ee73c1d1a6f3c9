# ============================================================================
# capture.toml : scan capture mode, its clocks and its port budgets
# ============================================================================
[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# At-speed capture at the functional periods and uncertainty.
[[timing.clock]]
name           = "core_clk"
modes          = ["capture"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The functional ports keep their functional budgets in capture.
[[timing.port]]
name      = "cache_*"
modes     = ["capture"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "mc_*"
modes     = ["capture"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name     = "ring_in_*"
modes    = ["capture"]
input_ns = [0.0, 5.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = "ring_out_*"
modes     = ["capture"]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
modes     = ["capture"]
input_pct = [0, 50]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out*"
modes      = ["capture"]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4
