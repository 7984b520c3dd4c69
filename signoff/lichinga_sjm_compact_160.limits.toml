# Lichinga-SJM specification limits, compact outline derivative, 160 MHz grade
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the 31,000-cell estimate
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# crossings between clk and cfg_clk, and asynchronous inputs, within one core period
[timing]
max_delay_ns = 6.0

# functional clocks: the core clock of the 2.56 GS/s converter
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# samples from abutting sub-converter registers
[[timing.port]]
name = ["sample_in*"]
modes = ["func"]
input_ns = [0.0, 2.9]

# samples and skew port into the abutting corrector
[[timing.port]]
name = ["sample_out*", "skew_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["alarm"]
modes = ["func"]
output_ns = [0.0, 3.6]

# packet streams routed across the die
[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# test ports outside shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# tester timing in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# long-routed outputs
[[timing.port]]
name = ["cfg_*", "alarm"]
load_ff = 50.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# transform time: 0.41 ms at 160 MHz with two MAC lanes
[[goal]]
figure = "transform_lane_cycles"
value = "bench_transform_cycles * bench_mac_lanes"
max = 131600

[[goal]]
figure = "bench_capture_cycles"
max = 256

[[goal]]
figure = "bench_dropped_residuals"
max = 0

# pass-through latency, identical on every phase
[[goal]]
figure = "bench_latency_max_cycles"
max = 4

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# compact outline: about 60% starting utilization, 1.3 times as tall as wide
# (die 1,420.32 x 1,848.42 um, 2,959 sites by 489 rows)
[[goal]]
figure = "die_area_um2"
min = 2625250
max = 2625450
