# Lovebird-TDOA panel partition (tdoa_panel): limits from the specification
kind = "block"
kit = "asap7"

# planned size 26,000 cells; the bar is twice that
cells = 52000

# 3% static drop per rail, shared as 0.75% inside the partition and 2.25% at the top
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "pnl_clk"
modes = ["func"]
period_ns = 1.017252
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "pnl_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline fixed at RTL freeze: 58% starting utilization of the partition core
[[goal]]
figure = "die_area_um2"
max = 9000
