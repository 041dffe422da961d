kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# NORTH EDGE: ROUTER CONFIGURATION AND STATUS LINKS
[[timing.port]]
name = ["rtr_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# EAST EDGE: MATRIX AND VECTOR SLOTS
[[timing.port]]
name = ["mtx_*", "vec_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# WEST EDGE: DMA SLOTS
[[timing.port]]
name = ["dma*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# SOUTH EDGE: SCAN PINS
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# EVERY PORT IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS, BOTH MODES
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# BENCH TARGETS
[[goal]]
figure = "bench_bundles_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_fetch_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_max_semaphore_wake_cycles"
max = 5

# OUTLINE AT RTL FREEZE
# 52% starting utilization of the core area that macros, halos and the
# keep-out leave, at 1.30:1: die 248.346 x 191.97 um.
[[goal]]
figure = "die_area_um2"
max = 47700
