# Settings of both levels

# Floorplan
set core_margin 1.08
set memory_halo 2.0
set tap_distance 25

# Power grid
set strap_width 0.288

# Clock tree
# LVT buffers keep the insertion low, because the partition's core_clk insertion adds to the top's.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 30

# Timing repair
# Setup is repaired to the release's aim of 10 ps at SS and 2 ps more, since the top's global-route
# estimates read its worst path 1.2 ps better than the routed wires.
set setup_margin 12
# Hold keeps a margin over the constraints for what sign-off's timing reads lower, derived in the
# constraints guide, section "Hold margin".
set hold_margin 2
# Input ports take a slow buffer, whose delay stands in for hold buffers
set input_port_buffer BUFx2_ASAP7_75t_R
# Delay cells that hold repair may take beside buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold buffer trim after routing
# Each hold path read through a buffer counts, up to this many per buffer, and keeps 2 ps over the
# hold margin for the load that the driver takes over.
set trim_paths 20
set trim_guard 2

# Setup at SS that the ECO repairs to and the threshold recovery keeps on the routed design: the
# release's aim of 10 ps and 2 ps for what sign-off's timing reads lower, derived in the
# constraints guide, section "Setup margin"
set routed_setup_margin 12

# Threshold recovery after routing
# Cells move in passes by falling slack.
set recover_steps {150 100 70 50 35 25 18 12 6 0}
