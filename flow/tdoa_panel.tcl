# Partition settings

source flow/settings.tcl

# Floorplan
# Outline frozen at RTL freeze, derived in the floorplan guide
set die_width 96.336
set die_height 93.420
# The outline was sized for 58%; the clock gates of synthesis took out the hold multiplexers, and
# the frozen outline now holds 56%.
set core_utilization 0.56

# Power grid
set grid_top_layer M6
set rail_strap_pitch 2.7
set strap_pitch 2.7

# Placement
set placement_density 0.66
set top_routing_layer M6

# Scan chains, in port order, by clock
set scan_chains {pnl_clk pnl_clk pnl_clk core_clk ring_clk}

# Clock tree
# Registers of short pnl_clk outputs move up their tree after it is built
# Only pnl_clk's ports reach ports of the top. An output moves with under 80 ps of slack read from
# the pin, as the top's wires and its setup margin take about that, and sign-off bounds the skew
# of port registers to 5% of the period.
set early_port_clocks {pnl_clk}
set early_port_levels 2
set early_output_slack 80
set early_port_skew 0.04

# Timing repair
# Setup repair changes only the cells of paths that miss. Sizing every cell together, the
# repair's default before detailed routing, turned 4,802 cells that met timing to a lower
# threshold after the tree, where 16 endpoints missed by 6.9 ps at most.
set setup_repair_options {-few_cells}

# Threshold recovery after routing
# Cells on port paths keep their flavour, since the top reads them from the pin.
set recover_keep_port_paths 1
