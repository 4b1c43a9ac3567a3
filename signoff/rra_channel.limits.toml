kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at RTL freeze: 85.05 x 89.10 um, 56.5% utilization routed against the 58% target
[[goal]]
figure = "die_area_um2"
max = 7600.0
