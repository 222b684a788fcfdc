# Top settings

source flow/settings.tcl

# Floorplan
# Outline frozen at RTL freeze, derived in the floorplan guide
set die_width 451.440
set die_height 226.800
set core_utilization 0.52
set panel_pattern u_panel*
set panel_offset 4.0
set panel_channel 12.0
set bus_column_width 8.64
# The partitions' north pins escape sideways under the banks, where M4 is blocked, and 6 um left
# the router with 303 violations at bank 0.
set band_gap 10.0
set memory_inset 2.0
set lane_gap 12.0
set pair_gap 4.0
set cluster_shift 20.0
set twiddle_gap 6.0
set search_gap 24.0
set profile_memory_pattern *search*
set clock_port core_clk

# Power grid
set grid_top_layer M9
set rail_strap_pitch 10.8
set strap_pitch 10.8
set memory_strap_pitch 2.16
set feed_pitch 35.0
set feed_size 16.0
set memory_power_mw {fakeram_256x128 4.0 fakeregfile_128x64 1.5 fakeram7_64x28 0.5}
set panel_power_mw 54.0

# Placement
set placement_density 0.45
set top_routing_layer M7

# Scan chains, in port order, by clock
set scan_chains {core_clk core_clk core_clk core_clk core_clk ring_clk}

# Clock trunk and leaf trees
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_pad_buffer BUFx2_ASAP7_75t_R
set trunk_pad_delay 25.0
set trunk_pad_rounds 4
set memory_join_distance 40.0
# Insertion inside a partition from its core_clk pin, taken only while the partition's view has no tree
set panel_insertion_plan 150.0

# The top's ports are timed with the top's own budgets, so its registers stay on their leaves
set early_port_clocks {}

# Timing repair
# Setup repair sizes every cell together. Changing only the cells of failing paths
# (-few_cells) left the top 110 ps short after the tree and 40 ps short at global route,
# so the top takes the full repair and gives the threshold back after routing.
set setup_repair_options {}

# Threshold recovery after routing
# The top's port paths are signed off with the top's own budgets, so they are recovered too.
set recover_keep_port_paths 0
