# ============================================================================
# lane.toml : ports, macros and crossings of every configuration
# ============================================================================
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
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.stage1"]
modes  = ["func"]
reason = "the core reset port enters a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.stage1"]
modes  = ["func"]
reason = "the ring reset port enters a two-flop synchronizer on ring_clk"

# With scan_mode high the reset synchronizers are bypassed, and the shift
# mode leaves scan_en free, so both reset ports reach the registers' reset
# logic directly. The tester holds them steady while it shifts, and the
# shift constraints bound them to one shift period.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "reset ports held steady by the tester while it shifts, with the synchronizers bypassed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_ready"]
reason = "four-phase request and acknowledge of the register access, and the core's ready flag"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_addr", "u_ring_node.access_data", "u_ring_node.access_write"]
reason = "held by the ring side while its request is high; the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.req_rdata", "u_regfile.req_status"]
reason = "held by the core side while its acknowledge is high; the ring side loads them on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched by the layout flow"
