# Partition settings

# Floorplan
# Outline frozen at RTL freeze, derived in the floorplan guide
set die_width 96.336
set die_height 93.420
set core_utilization 0.58
set core_margin 1.08
set south_ports {axis_* pnl_clk pnl_rst_n}
set pin_layers {M4 M5}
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

# Timing repair
# Hold keeps 10 ps in hand, because hold inside the partition reads 4 to 6 ps worse in flat timing.
set setup_margin 10
set hold_margin 10
