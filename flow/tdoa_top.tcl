# Top settings

# Floorplan
set core_utilization 0.52
set aspect_ratio 0.5
set core_margin 1.08
set panel_pattern u_panel*
set panel_offset 4.0
set panel_channel 12.0
set bus_column_width 8.64
set memory_halo 2.0
set band_gap 6.0
set memory_inset 2.0
set lane_gap 12.0
set pair_gap 4.0
set cluster_shift 20.0
set twiddle_gap 6.0
set search_gap 24.0
set profile_memory_pattern *search*
set clock_port core_clk
set south_ports {pnl*_axis_* pnl_clk* pnl_rst_n*}
set pin_layers {M4 M5}
set tap_distance 25

# Power grid
set grid_top_layer M9
set rail_strap_pitch 10.8
set strap_pitch 10.8
set strap_width 0.288
set memory_strap_pitch 2.16
set feed_pitch 35.0
set feed_size 16.0
set memory_power_mw {fakeram_256x128 4.0 fakeregfile_128x64 1.5 fakeram7_64x28 0.5}
set panel_power_mw 54.0

# Placement
set placement_density 0.45
set top_routing_layer M7

# Scan chains, in port order, by clock
set scan_chains {core_clk core_clk core_clk core_clk ring_clk}
