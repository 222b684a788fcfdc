# Top constraints, functional mode

set core_period 941.176
set panel_period 1017.252
set ring_period 10000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach n {0 1 2 3} {
  create_clock -name pnl_clk$n -period $panel_period [get_ports pnl_clk$n]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Hold scan_en low, as it is in functional operation, so that shift paths
# through the scan multiplexers are left to the shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tdoa_top.sdc]
