# Top constraints common to both modes

set panel_clocks [get_clocks {pnl_clk0 pnl_clk1 pnl_clk2 pnl_clk3}]

# Clock uncertainty
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 30 $panel_clocks
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk pnl_clk0 pnl_clk1 pnl_clk2 pnl_clk3 ring_clk}]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Panel streams, south edge, and the scan chains of each partition's panel domain
foreach n {0 1 2 3} {
  set panel [at_mean_arrival pnl_clk$n]
  set chains [list [expr {6 + 5 * $n}] [expr {7 + 5 * $n}] [expr {8 + 5 * $n}]]
  set panel_inputs [get_ports [list pnl${n}_axis_tdata[*] pnl${n}_axis_tvalid pnl${n}_axis_tlast pnl${n}_axis_tuser[*] {*}[lmap chain $chains {string cat scan_in\[$chain\]}]]]
  set panel_outputs [get_ports [list pnl${n}_axis_tready {*}[lmap chain $chains {string cat scan_out\[$chain\]}]]]
  set_input_delay {*}$panel -max 450 $panel_inputs
  set_input_delay {*}$panel -min 0 $panel_inputs
  set_output_delay {*}$panel -max 450 $panel_outputs
  set_output_delay {*}$panel -min 0 $panel_outputs
}

# Sample bus, west in and east out
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 500 [get_ports {bus_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {bus_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {bus_out[*]}]

# Descriptors, reports and core_clk scan chains, north edge
set north_inputs [get_ports {desc_tdata[*] desc_tvalid desc_tlast rpt_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[9] scan_in[14] scan_in[19] scan_in[24]}]
set north_outputs [get_ports {desc_tready rpt_tdata[*] rpt_tvalid rpt_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[9] scan_out[14] scan_out[19] scan_out[24]}]
set_input_delay {*}$core -max 380 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 380 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# Register ring and ring_clk scan chains, north edge
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rx_data[*] ring_rx_frame scan_in[5] scan_in[10] scan_in[15] scan_in[20] scan_in[25]}]
set ring_outputs [get_ports {ring_tx_data[*] ring_tx_frame scan_out[5] scan_out[10] scan_out[15] scan_out[20] scan_out[25]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The ring node's handshakes cross between core_clk and ring_clk through
# tdoa_sync. Each direction is bounded to one core_clk period, so that a
# held handshake word settles within one destination cycle, and has no hold
# check, because the synchronizer samples at an unrelated edge.

# Register reads from ring_clk to core_clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check from ring_clk to core_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Register writes and acknowledges from core_clk to ring_clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check from core_clk to ring_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Raw resets enter a reset synchronizer in every domain at any time, and
# are bounded to one core_clk period from the pin.
set reset_ports [get_ports {core_rst_n pnl_rst_n0 pnl_rst_n1 pnl_rst_n2 pnl_rst_n3 ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# No hold check on an asynchronous reset edge
set_false_path -hold -from $reset_ports

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate of
# cells that are timed at their own corner.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
