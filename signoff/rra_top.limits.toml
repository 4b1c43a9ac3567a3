kind = "block"
kit = "asap7"
# planned size corrected at RTL freeze: 75,424 cells at first synthesis (eight aligners with 64-slot arrays)
cells = 150000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "phy_ch*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "sched_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_l2_gbytes_per_s"
min = 255.0

[[goal]]
figure = "bench_retry_free_latency_cclk"
max = 18.0

# outline at RTL freeze: L-shaped, 775.0 x 157.7 um bounding box
[[goal]]
figure = "die_area_um2"
max = 122300.0
