// Panel partition

module tdoa_panel #(
  parameter int ROTATOR_STAGES = 12
) (
  input  logic [127:0] axis_tdata,
  input  logic         axis_tvalid,
  output logic         axis_tready,
  input  logic         axis_tlast,
  input  logic [7:0]   axis_tuser,

  input  logic         pnl_clk,
  input  logic         pnl_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   panel_index,

  input  logic         region_en,

  input  logic         cfg_we,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_commit,
  output logic         cfg_busy,

  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [7:0]   rd_index,
  output logic [1:0]   rd_tag,
  output logic         rd_last,
  output logic         rd_short,
  output logic         rd_late,
  output logic         rd_overflow,

  output logic         pnl_reset,

  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_frame,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_frame,

  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int ANGLE_WIDTH = ROTATOR_STAGES + 3;
  localparam int ROTATOR_LATENCY = ROTATOR_STAGES + 5;
  localparam int SIDEBAND_WIDTH = 13;

  logic                   core_reset;
  logic                   panel_reset_core;
  logic                   panel_reset;
  logic                   core_reset_panel;
  logic                   ring_reset_panel;
  logic                   ring_reset;
  logic                   panel_reset_ring;
  logic                   write_side_reset;
  logic                   read_side_reset;
  logic                   panel_ring_reset;
  logic                   ring_panel_reset;

  logic                   region_enable;
  logic                   region_clk;

  logic                   config_valid;
  logic [3:0][31:0]       phase_start;
  logic [3:0][31:0]       step_start;
  logic [3:0][31:0]       second_difference;
  logic                   config_arm;
  logic [1:0]             config_tag;
  logic [7:0]             config_symbol;
  logic [9:0]             config_start;
  logic [1:0]             config_comb_minus1;

  logic                   keep;
  logic                   entry_valid;
  logic [127:0]           entry_data;
  logic [7:0]             entry_index;
  logic [1:0]             entry_tag;
  logic                   entry_last;
  logic                   entry_short;
  logic                   entry_late;
  logic [7:0]             symbol_number;
  logic                   armed;
  logic                   late_event;
  logic                   short_event;
  logic                   drop_event;

  logic [127:0]           rotated_data;
  logic                   rotated_valid;
  logic [SIDEBAND_WIDTH-1:0] rotated_sideband;

  logic                   clear_write;
  logic                   clear_value;
  logic [31:0]            counts_copy;
  logic [8:0]             symbol_copy;

  // Synchronize the resets into every clock that they reach
  tdoa_reset_sync u_core_reset_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  tdoa_reset_sync u_panel_reset_core (
    .clk   (core_clk),
    .rst_n (pnl_rst_n),
    .reset (panel_reset_core)
  );

  tdoa_reset_sync u_panel_reset_panel (
    .clk   (pnl_clk),
    .rst_n (pnl_rst_n),
    .reset (panel_reset)
  );

  tdoa_reset_sync u_core_reset_panel (
    .clk   (pnl_clk),
    .rst_n (core_rst_n),
    .reset (core_reset_panel)
  );

  tdoa_reset_sync u_ring_reset_panel (
    .clk   (pnl_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset_panel)
  );

  tdoa_reset_sync u_ring_reset_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  tdoa_reset_sync u_panel_reset_ring (
    .clk   (ring_clk),
    .rst_n (pnl_rst_n),
    .reset (panel_reset_ring)
  );

  assign write_side_reset = panel_reset | core_reset_panel;
  assign read_side_reset  = core_reset | panel_reset_core;
  assign panel_ring_reset = panel_reset | ring_reset_panel;
  assign ring_panel_reset = ring_reset | panel_reset_ring;
  assign pnl_reset        = panel_reset_core;

  // Gate the read side. Either reset holds the region open, so that the
  // read side resets together with the write side.
  always_ff @(posedge core_clk) begin
    if (read_side_reset) begin
      region_enable <= 1'b1;
    end else begin
      region_enable <= region_en;
    end
  end

  tdoa_clock_gate u_region_gate (
    .clk         (core_clk),
    .enable      (region_enable),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  // Hold and commit the occasion's terms
  tdoa_panel_config u_config (
    .core_clk           (region_clk),
    .core_reset         (read_side_reset),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_commit         (cfg_commit),
    .cfg_busy           (cfg_busy),
    .panel_clk          (pnl_clk),
    .panel_reset        (write_side_reset),
    .config_valid       (config_valid),
    .phase_start        (phase_start),
    .step_start         (step_start),
    .second_difference  (second_difference),
    .config_arm         (config_arm),
    .config_tag         (config_tag),
    .config_symbol      (config_symbol),
    .config_start       (config_start),
    .config_comb_minus1 (config_comb_minus1)
  );

  // Pick the armed symbol's elements
  tdoa_panel_picker u_picker (
    .clk                (pnl_clk),
    .panel_reset        (panel_reset),
    .reset              (write_side_reset),
    .axis_tdata         (axis_tdata),
    .axis_tvalid        (axis_tvalid),
    .axis_tready        (axis_tready),
    .axis_tlast         (axis_tlast),
    .axis_tuser         (axis_tuser),
    .config_valid       (config_valid),
    .config_arm         (config_arm),
    .config_tag         (config_tag),
    .config_symbol      (config_symbol),
    .config_start       (config_start),
    .config_comb_minus1 (config_comb_minus1),
    .keep               (keep),
    .entry_valid        (entry_valid),
    .entry_data         (entry_data),
    .entry_index        (entry_index),
    .entry_tag          (entry_tag),
    .entry_last         (entry_last),
    .entry_short        (entry_short),
    .entry_late         (entry_late),
    .symbol_number      (symbol_number),
    .armed              (armed),
    .late_event         (late_event),
    .short_event        (short_event)
  );

  // Rotate each chain by minus its accumulated phase
  for (genvar c = 0; c < 4; c++) begin : g_chain
    logic [ANGLE_WIDTH-1:0] angle;

    tdoa_panel_phase #(
      .ANGLE_WIDTH (ANGLE_WIDTH)
    ) u_phase (
      .clk               (pnl_clk),
      .load              (config_valid & config_arm),
      .advance           (keep),
      .phase_start       (phase_start[c]),
      .step_start        (step_start[c]),
      .second_difference (second_difference[c]),
      .angle             (angle)
    );

    tdoa_panel_rotator #(
      .ROTATOR_STAGES (ROTATOR_STAGES)
    ) u_rotator (
      .clk         (pnl_clk),
      .angle       (angle),
      .element_in  (entry_data[32*c +: 32]),
      .element_out (rotated_data[32*c +: 32])
    );
  end

  // A new arm or a disarm drops the elements still in the rotators, so that
  // a capture cut short by the sequencer pushes nothing after its disarm.
  tdoa_panel_delay #(
    .WIDTH (SIDEBAND_WIDTH),
    .DEPTH (ROTATOR_LATENCY)
  ) u_sideband (
    .clk       (pnl_clk),
    .reset     (write_side_reset),
    .flush     (config_valid),
    .valid_in  (entry_valid),
    .data_in   ({entry_index, entry_tag, entry_last, entry_short, entry_late}),
    .valid_out (rotated_valid),
    .data_out  (rotated_sideband)
  );

  // Cross to the core clock
  tdoa_panel_fifo #(
    .WIDTH (128 + SIDEBAND_WIDTH)
  ) u_fifo (
    .write_clk     (pnl_clk),
    .write_reset   (write_side_reset),
    .write_valid   (rotated_valid),
    .write_data    ({rotated_data, rotated_sideband}),
    .write_drop    (drop_event),
    .read_clk      (region_clk),
    .read_reset    (read_side_reset),
    .read_valid    (rd_valid),
    .read_data     ({rd_data, rd_index, rd_tag, rd_last, rd_short, rd_late}),
    .read_overflow (rd_overflow)
  );

  // Count events and copy the status registers to the ring clock
  tdoa_panel_status u_status (
    .panel_clk        (pnl_clk),
    .panel_reset      (panel_reset),
    .panel_side_reset (panel_ring_reset),
    .late_event       (late_event),
    .short_event      (short_event),
    .drop_event       (drop_event),
    .symbol_number    (symbol_number),
    .armed            (armed),
    .ring_clk         (ring_clk),
    .ring_side_reset  (ring_panel_reset),
    .panel_reset_ring (panel_reset_ring),
    .clear_write      (clear_write),
    .clear_value      (clear_value),
    .counts_copy      (counts_copy),
    .symbol_copy      (symbol_copy)
  );

  tdoa_panel_ring u_ring (
    .ring_clk      (ring_clk),
    .reset         (ring_reset),
    .panel_index   (panel_index),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_frame (ring_tx_frame),
    .counts_copy   (counts_copy),
    .symbol_copy   (symbol_copy),
    .clear_write   (clear_write),
    .clear_value   (clear_value)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
