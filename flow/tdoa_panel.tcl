# Partition settings

# Floorplan
# Outline frozen at RTL freeze, derived in the floorplan guide
set die_width 96.336
set die_height 93.420
# The outline was sized for 58%; the clock gates of synthesis took out the hold multiplexers, and
# the frozen outline now holds 56%.
set core_utilization 0.56
set core_margin 1.08
set tap_distance 25
set memory_halo 2.0

# Power grid
set grid_top_layer M6
set rail_strap_pitch 2.7
set strap_pitch 2.7
set strap_width 0.288

# Placement
set placement_density 0.66
set top_routing_layer M6

# Scan chains, in port order, by clock
set scan_chains {pnl_clk pnl_clk pnl_clk core_clk ring_clk}

# Clock tree
# LVT buffers keep the insertion low, because the partition's core_clk insertion adds to the top's.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 30

# Registers of short pnl_clk outputs move up their tree after it is built
# Only pnl_clk's ports reach ports of the top. An output moves with under 80 ps of slack read from
# the pin, as the top's wires and its setup margin take about that, and sign-off bounds the skew
# of port registers to 5% of the period.
set early_port_clocks {pnl_clk}
set early_port_levels 2
set early_output_slack 80
set early_port_skew 0.04

# Timing repair
set setup_margin 10
# Setup repair changes only the cells of paths that miss. Sizing every cell together, the
# repair's default before detailed routing, turned 4,802 cells that met timing to a lower
# threshold after the tree, where 16 endpoints missed by 6.9 ps at most.
set setup_repair_options {-few_cells}
# Hold keeps a margin over the constraints for what sign-off's extraction reads lower, measured in
# the constraints guide, section "Hold margin".
set hold_margin 2
# Input ports take a slow buffer, whose delay stands in for hold buffers
set input_port_buffer BUFx2_ASAP7_75t_R
# Delay cells that hold repair may take beside buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Threshold recovery after routing
# Setup at SS keeps 15 ps for what sign-off's extraction reads lower, and cells move in passes by
# falling slack.
set recover_setup_margin 15
set recover_steps {150 100 70 50 35 25 18 12 6 0}
# Cells on port paths keep their flavour, since the top reads them from the pin.
set recover_keep_port_paths 1
