# Partition constraints common to both modes

# Clock uncertainty
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks pnl_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk pnl_clk ring_clk}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk pnl_clk ring_clk}]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Panel stream, south edge
set panel [at_mean_arrival pnl_clk]
set panel_inputs [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser[*] scan_in[0] scan_in[1] scan_in[2]}]
set panel_outputs [get_ports {axis_tready scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$panel -max 450 $panel_inputs
set_input_delay {*}$panel -min 0 $panel_inputs
set_output_delay {*}$panel -max 450 $panel_outputs
set_output_delay {*}$panel -min 0 $panel_outputs

# Read side, configuration port and region enable, north edge
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {region_en cfg_we cfg_addr[*] cfg_wdata[*] cfg_commit scan_in[3]}]
set core_outputs [get_ports {cfg_busy rd_valid rd_data[*] rd_index[*] rd_tag[*] rd_last rd_short rd_late rd_overflow pnl_reset scan_out[3]}]
set_input_delay {*}$core -max 450 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 450 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register ring, north edge
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rx_data[*] ring_rx_frame panel_index[*] scan_in[4]}]
set ring_outputs [get_ports {ring_tx_data[*] ring_tx_frame scan_out[4]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Crossings between the asynchronous clocks go through tdoa_sync. Each is
# bounded to one period of the faster clock of its pair, so that a Gray
# pointer or a held handshake word settles within one destination cycle,
# and has no hold check, because the synchronizer samples at an unrelated
# edge.
set panel_core [expr {min($panel_period, $core_period)}]
set panel_ring [expr {min($panel_period, $ring_period)}]

# FIFO pointers and data from pnl_clk to core_clk
set_max_delay -ignore_clock_latency $panel_core -from [get_clocks pnl_clk] -to [get_clocks core_clk]
# No hold check from pnl_clk to core_clk
set_false_path -hold -from [get_clocks pnl_clk] -to [get_clocks core_clk]

# FIFO read pointer and configuration handshake from core_clk to pnl_clk
set_max_delay -ignore_clock_latency $panel_core -from [get_clocks core_clk] -to [get_clocks pnl_clk]
# No hold check from core_clk to pnl_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pnl_clk]

# Ring register writes from ring_clk to pnl_clk
set_max_delay -ignore_clock_latency $panel_ring -from [get_clocks ring_clk] -to [get_clocks pnl_clk]
# No hold check from ring_clk to pnl_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pnl_clk]

# Status and handshake acknowledge from pnl_clk to ring_clk
set_max_delay -ignore_clock_latency $panel_ring -from [get_clocks pnl_clk] -to [get_clocks ring_clk]
# No hold check from pnl_clk to ring_clk
set_false_path -hold -from [get_clocks pnl_clk] -to [get_clocks ring_clk]

# Raw resets enter a reset synchronizer in every domain at any time, and
# are bounded to one core_clk period from the pin.
set reset_ports [get_ports {core_rst_n pnl_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# No hold check on an asynchronous reset edge
set_false_path -hold -from $reset_ports

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
