# Meknes-LCE lane, 9600 speed grade: limits from the block implementation
# specification at the grade's core clock (architecture section 13)
kind = "block"
kit = "asap7"
cells = 100000                 # planned-size setting of the lane, as release 1.0's;
                               # the first synthesis measured about 76,500

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

[power]
macro_mw.fakeram_256x64 = 3.0  # each active SRAM, for IR analysis

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.8333             # 1.2 GHz, LPDDR5X-9600 over eight; capture at speed
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture"]
period_ns = 10.0               # 100 MHz, asynchronous to the core
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets, the specification's figures at either clock
[[timing.port]]
name = "cache_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mc_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_evict_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_fetch_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline of the lane, the same as release 1.2's: 266.22 x 266.22 um box,
# 133.11 um square notch
[[goal]]
figure = "die_area_um2"
min = 70872
max = 70874
