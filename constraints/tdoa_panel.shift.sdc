# Partition constraints, scan shift mode

set core_period 10000.0
set panel_period 10000.0
set ring_period 10000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pnl_clk -period $panel_period [get_ports pnl_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Hold scan_en high for the whole shift, so that every scan flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tdoa_panel.sdc]
