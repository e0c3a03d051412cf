kind = "block"
kit = "asap7"
cells = 150000                       # planned size at 32 cells a tile, from trial synthesis; the first plan
                                     # estimated 50,000

[limits]
ir_drop_pct = 2.4                    # 3% at 1.25 times the full-rate power; static drop is linear in current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# PORTS

[[timing.port]]
name = ["in_valid", "in_data*", "rs_ready", "oc_ready"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["in_ready", "rs_valid", "rs_data*", "oc_valid", "oc_data*"]
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS

[[goal]]
figure = "tile_cycles_over_stream"   # sustained cycles a tile, less the stream's own beats
value = "bench_tile_cycles - 256 - bench_tile_cells / 16"
max = 0.0

[[goal]]
figure = "bench_latency_cycles"
max = 320

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_mbist_cycles"
max = 19999

# OUTLINE
# Fixed at RTL freeze: 333.94 x 208.71 um, the 1.6:1 rectangle at 53% utilization of the frozen RTL.

[[goal]]
figure = "die_area_um2"
max = 69700
