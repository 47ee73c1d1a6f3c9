# ============================================================================
# meknes_lce.toml : sign-off configuration of the lane
# ============================================================================
include = "signoff/meknes_lce.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/meknes_lce.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the limits
# ----------------------------------------------------------------------------
# Scan data pins carry shift data only; in functional mode they get half a
# period of their chain's clock outside.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct  = [0, 50]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# Clock, reset and test inputs take the limits' port driver.
[[timing.port]]
name   = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_mode"
driver = "BUFx4_ASAP7_75t_R"

# In shift mode the tester holds or ignores the functional pins and keeps a
# fifth of the 10 ns period outside on every pin.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 20]
output_pct = [0, 20]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched by the layout flow"
