# Partition settings

# Floorplan
set core_utilization 0.58
set aspect_ratio 0.977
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
set scan_chains {pnl_clk core_clk ring_clk}
