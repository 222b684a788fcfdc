# Lovebird-TDOA top (tdoa_top): limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic 18,000 cells; the bar is twice that
cells = 36000

# 3% static drop per rail, shared as 2.25% at the top and 0.75% inside each partition
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

# memory power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 1.5, fakeram7_64x28 = 0.5 }

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "pnl_clk*"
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
name = "pnl_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# panel streams, south
[[timing.port]]
name = "pnl*_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
against = "mean"

# sample bus pass-through, west in and east out
[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
against = "mean"

# occasion descriptors in and reports out, north
[[timing.port]]
name = ["desc_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
against = "mean"

# register ring, north
[[timing.port]]
name = ["ring_rx_*", "ring_tx_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

# an occasion of 16 chains by 256 elements within 18,000 core cycles
[[goal]]
figure = "bench_occasion_cycles"
max = 18000

[[goal]]
figure = "bench_max_occasion_cycles"
max = 18000

# outline fixed at RTL freeze: 52% starting utilization of the top core, about 2:1
[[goal]]
figure = "die_area_um2"
max = 102400
