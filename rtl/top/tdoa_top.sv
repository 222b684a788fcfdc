// Lovebird-TDOA top

module tdoa_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pnl_clk0,
  input  logic         pnl_clk1,
  input  logic         pnl_clk2,
  input  logic         pnl_clk3,
  input  logic         pnl_rst_n0,
  input  logic         pnl_rst_n1,
  input  logic         pnl_rst_n2,
  input  logic         pnl_rst_n3,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] pnl0_axis_tdata,
  input  logic         pnl0_axis_tvalid,
  output logic         pnl0_axis_tready,
  input  logic         pnl0_axis_tlast,
  input  logic [7:0]   pnl0_axis_tuser,
  input  logic [127:0] pnl1_axis_tdata,
  input  logic         pnl1_axis_tvalid,
  output logic         pnl1_axis_tready,
  input  logic         pnl1_axis_tlast,
  input  logic [7:0]   pnl1_axis_tuser,
  input  logic [127:0] pnl2_axis_tdata,
  input  logic         pnl2_axis_tvalid,
  output logic         pnl2_axis_tready,
  input  logic         pnl2_axis_tlast,
  input  logic [7:0]   pnl2_axis_tuser,
  input  logic [127:0] pnl3_axis_tdata,
  input  logic         pnl3_axis_tvalid,
  output logic         pnl3_axis_tready,
  input  logic         pnl3_axis_tlast,
  input  logic [7:0]   pnl3_axis_tuser,

  input  logic [63:0]  desc_tdata,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic         desc_tlast,

  output logic [63:0]  rpt_tdata,
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic         rpt_tlast,

  input  logic [511:0] bus_in,
  output logic [511:0] bus_out,

  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_frame,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_frame,

  input  logic         scan_en,
  // The top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [25:0]  scan_out
);

  logic                 core_reset;
  logic                 ring_reset_core;
  logic                 ring_reset;
  logic                 core_reset_ring;

  logic [3:0]           capture_clk;
  logic                 ifft_clk;
  logic                 fit_clk;
  logic                 search_clk;
  logic [3:0]           capture_enable;
  logic                 ifft_enable;
  logic                 fit_enable;
  logic                 search_enable;
  logic [3:0]           panel_enable;

  logic [3:0]           cfg_we;
  logic [3:0]           cfg_addr;
  logic [31:0]          cfg_wdata;
  logic [3:0]           cfg_commit;
  logic [3:0]           cfg_busy;
  logic [3:0]           rd_valid;
  logic [3:0][127:0]    rd_data;
  logic [3:0][7:0]      rd_index;
  logic [3:0][1:0]      rd_tag;
  logic [3:0]           rd_last;
  logic [3:0]           rd_short;
  logic [3:0]           rd_late;
  logic [3:0]           rd_overflow;
  logic [3:0]           pnl_reset;
  logic [4:0][7:0]      ring_data;
  logic [4:0]           ring_frame;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][4:0]      panel_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]           capture_arm;
  logic [1:0]           capture_tag;
  logic                 capture_timeout;
  logic [3:0]           capturing;
  logic [3:0][4:0]      capture_flags;
  logic [3:0]           capture_read;
  logic [7:0]           capture_address;
  logic [3:0][127:0]    capture_data;

  logic [63:0]          beat;
  logic                 load_first;
  logic                 load_second;
  logic                 term_write;
  logic [1:0]           term_panel;
  logic [3:0]           term_address;
  logic [31:0]          term_data;

  logic [9:0]           start_element;
  logic [1:0]           comb_minus1;
  logic [7:0]           threshold;
  logic                 calibration;

  logic                 tw_load;
  logic                 tw_write;
  logic [5:0]           tw_address;
  logic [27:0]          tw_data;
  logic                 tw_done;

  logic                 conv_start;
  logic [31:0]          seq_phase;
  logic [31:0]          seq_step;
  logic [31:0]          seq_second;
  logic                 conv_valid;
  logic [1:0]           conv_panel;
  logic [1:0]           conv_chain;
  logic [31:0]          conv_p;
  logic [31:0]          conv_s;
  logic [31:0]          conv_d;
  logic [3:0]           conv_span;
  logic                 conv_done;

  logic                 fit_start;
  logic [3:0]           fit_keep;
  logic                 fit_cap_read;
  logic [1:0]           fit_cap_panel;
  logic [7:0]           fit_cap_address;
  logic [127:0]         fit_cap_data;
  logic                 result_valid;
  logic [1:0]           result_panel;
  logic [1:0]           result_chain;
  logic [31:0]          result_a;
  logic [31:0]          result_b;
  logic [31:0]          result_c;
  logic                 fit_done;
  logic [3:0]           calibrated;

  logic                 ifft_start;
  logic                 ifft_busy;
  logic [1:0]           ifft_panel;
  logic                 ifft_cap_read;
  logic [7:0]           ifft_cap_address;
  logic [127:0]         ifft_cap_data;
  logic                 bin_valid;
  logic [7:0]           bin_index;
  logic [127:0]         bin_data;

  logic                 profile_clear;
  logic                 search_start;
  logic [1:0]           search_panel;
  logic                 search_done;
  logic [15:0]          result_delay;
  logic [15:0]          result_peak;

  logic [3:0]           report_index;
  logic [31:0]          sounding_result;
  logic [35:0]          calibration_result;

  logic                 write_send;
  logic [20:0]          write_word;
  logic                 write_busy;
  logic                 register_write;
  logic [20:0]          register_word;
  logic                 control_enable;
  logic [19:0]          timeout_value;
  logic [7:0]           status;
  logic [31:0]          occasions;
  logic [19:0]          last_cycles;
  logic                 copy_busy;
  logic                 copy_valid;
  logic [80:0]          copy_data;

  // Scan outputs
  // The top's own chains are stitched after placement and the partitions'
  // inside each partition, so the RTL ties the first six low and passes
  // the partitions' outputs through.
  assign scan_out[5:0] = '0;
  assign scan_out[10:6] = panel_scan_out[0];
  assign scan_out[15:11] = panel_scan_out[1];
  assign scan_out[20:16] = panel_scan_out[2];
  assign scan_out[25:21] = panel_scan_out[3];

  // Reset synchronizers
  tdoa_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  tdoa_reset_sync u_ring_reset_core_sync (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset_core)
  );

  tdoa_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  tdoa_reset_sync u_core_reset_ring_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .reset (core_reset_ring)
  );

  // Sample bus
  tdoa_bus_stages u_bus_stages (
    .clk     (core_clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // Regional clock gates
  for (genvar n = 0; n < 4; n++) begin : g_capture_gate
    tdoa_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (capture_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[n])
    );
  end

  tdoa_clock_gate u_ifft_gate (
    .clk         (core_clk),
    .enable      (ifft_enable),
    .test_enable (scan_en),
    .gated_clk   (ifft_clk)
  );

  tdoa_clock_gate u_fit_gate (
    .clk         (core_clk),
    .enable      (fit_enable),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  tdoa_clock_gate u_search_gate (
    .clk         (core_clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // Partitions
  tdoa_panel u_panel0 (
    .axis_tdata    (pnl0_axis_tdata),
    .axis_tvalid   (pnl0_axis_tvalid),
    .axis_tready   (pnl0_axis_tready),
    .axis_tlast    (pnl0_axis_tlast),
    .axis_tuser    (pnl0_axis_tuser),
    .pnl_clk       (pnl_clk0),
    .pnl_rst_n     (pnl_rst_n0),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .panel_index   (2'd0),
    .region_en     (panel_enable[0]),
    .cfg_we        (cfg_we[0]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_commit    (cfg_commit[0]),
    .cfg_busy      (cfg_busy[0]),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data[0]),
    .rd_index      (rd_index[0]),
    .rd_tag        (rd_tag[0]),
    .rd_last       (rd_last[0]),
    .rd_short      (rd_short[0]),
    .rd_late       (rd_late[0]),
    .rd_overflow   (rd_overflow[0]),
    .pnl_reset     (pnl_reset[0]),
    .ring_rx_data  (ring_data[0]),
    .ring_rx_frame (ring_frame[0]),
    .ring_tx_data  (ring_data[1]),
    .ring_tx_frame (ring_frame[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[10:6]),
    .scan_out      (panel_scan_out[0])
  );
  tdoa_panel u_panel1 (
    .axis_tdata    (pnl1_axis_tdata),
    .axis_tvalid   (pnl1_axis_tvalid),
    .axis_tready   (pnl1_axis_tready),
    .axis_tlast    (pnl1_axis_tlast),
    .axis_tuser    (pnl1_axis_tuser),
    .pnl_clk       (pnl_clk1),
    .pnl_rst_n     (pnl_rst_n1),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .panel_index   (2'd1),
    .region_en     (panel_enable[1]),
    .cfg_we        (cfg_we[1]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_commit    (cfg_commit[1]),
    .cfg_busy      (cfg_busy[1]),
    .rd_valid      (rd_valid[1]),
    .rd_data       (rd_data[1]),
    .rd_index      (rd_index[1]),
    .rd_tag        (rd_tag[1]),
    .rd_last       (rd_last[1]),
    .rd_short      (rd_short[1]),
    .rd_late       (rd_late[1]),
    .rd_overflow   (rd_overflow[1]),
    .pnl_reset     (pnl_reset[1]),
    .ring_rx_data  (ring_data[1]),
    .ring_rx_frame (ring_frame[1]),
    .ring_tx_data  (ring_data[2]),
    .ring_tx_frame (ring_frame[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:11]),
    .scan_out      (panel_scan_out[1])
  );
  tdoa_panel u_panel2 (
    .axis_tdata    (pnl2_axis_tdata),
    .axis_tvalid   (pnl2_axis_tvalid),
    .axis_tready   (pnl2_axis_tready),
    .axis_tlast    (pnl2_axis_tlast),
    .axis_tuser    (pnl2_axis_tuser),
    .pnl_clk       (pnl_clk2),
    .pnl_rst_n     (pnl_rst_n2),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .panel_index   (2'd2),
    .region_en     (panel_enable[2]),
    .cfg_we        (cfg_we[2]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_commit    (cfg_commit[2]),
    .cfg_busy      (cfg_busy[2]),
    .rd_valid      (rd_valid[2]),
    .rd_data       (rd_data[2]),
    .rd_index      (rd_index[2]),
    .rd_tag        (rd_tag[2]),
    .rd_last       (rd_last[2]),
    .rd_short      (rd_short[2]),
    .rd_late       (rd_late[2]),
    .rd_overflow   (rd_overflow[2]),
    .pnl_reset     (pnl_reset[2]),
    .ring_rx_data  (ring_data[2]),
    .ring_rx_frame (ring_frame[2]),
    .ring_tx_data  (ring_data[3]),
    .ring_tx_frame (ring_frame[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[20:16]),
    .scan_out      (panel_scan_out[2])
  );
  tdoa_panel u_panel3 (
    .axis_tdata    (pnl3_axis_tdata),
    .axis_tvalid   (pnl3_axis_tvalid),
    .axis_tready   (pnl3_axis_tready),
    .axis_tlast    (pnl3_axis_tlast),
    .axis_tuser    (pnl3_axis_tuser),
    .pnl_clk       (pnl_clk3),
    .pnl_rst_n     (pnl_rst_n3),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .panel_index   (2'd3),
    .region_en     (panel_enable[3]),
    .cfg_we        (cfg_we[3]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_commit    (cfg_commit[3]),
    .cfg_busy      (cfg_busy[3]),
    .rd_valid      (rd_valid[3]),
    .rd_data       (rd_data[3]),
    .rd_index      (rd_index[3]),
    .rd_tag        (rd_tag[3]),
    .rd_last       (rd_last[3]),
    .rd_short      (rd_short[3]),
    .rd_late       (rd_late[3]),
    .rd_overflow   (rd_overflow[3]),
    .pnl_reset     (pnl_reset[3]),
    .ring_rx_data  (ring_data[3]),
    .ring_rx_frame (ring_frame[3]),
    .ring_tx_data  (ring_data[4]),
    .ring_tx_frame (ring_frame[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[25:21]),
    .scan_out      (panel_scan_out[3])
  );

  // Ring node and register crossings
  tdoa_ring_node_top u_ring_node (
    .clk        (ring_clk),
    .reset      (ring_reset),
    .core_reset (core_reset_ring),
    .rx_data    (ring_rx_data),
    .rx_frame   (ring_rx_frame),
    .node_data  (ring_data[0]),
    .node_frame (ring_frame[0]),
    .tail_data  (ring_data[4]),
    .tail_frame (ring_frame[4]),
    .tx_data    (ring_tx_data),
    .tx_frame   (ring_tx_frame),
    .write_send (write_send),
    .write_word (write_word),
    .write_busy (write_busy),
    .copy_valid (copy_valid),
    .copy_data  (copy_data)
  );

  tdoa_handshake #(
    .WIDTH (21)
  ) u_register_write (
    .src_clk   (ring_clk),
    .src_reset (ring_reset || core_reset_ring),
    .src_send  (write_send),
    .src_data  (write_word),
    .src_busy  (write_busy),
    .dst_clk   (core_clk),
    .dst_reset (core_reset || ring_reset_core),
    .dst_valid (register_write),
    .dst_data  (register_word)
  );

  tdoa_handshake #(
    .WIDTH (81)
  ) u_register_copy (
    .src_clk   (core_clk),
    .src_reset (core_reset || ring_reset_core),
    .src_send  (!copy_busy),
    .src_data  ({last_cycles, occasions, timeout_value, status, control_enable}),
    .src_busy  (copy_busy),
    .dst_clk   (ring_clk),
    .dst_reset (ring_reset || core_reset_ring),
    .dst_valid (copy_valid),
    .dst_data  (copy_data)
  );

  // Occasion sequencer
  tdoa_sequencer u_sequencer (
    .clk                (core_clk),
    .reset              (core_reset),
    .desc_tdata         (desc_tdata),
    .desc_tvalid        (desc_tvalid),
    .desc_tready        (desc_tready),
    .desc_tlast         (desc_tlast),
    .rpt_tdata          (rpt_tdata),
    .rpt_tvalid         (rpt_tvalid),
    .rpt_tready         (rpt_tready),
    .rpt_tlast          (rpt_tlast),
    .register_write     (register_write),
    .register_word      (register_word),
    .control_enable     (control_enable),
    .timeout_value      (timeout_value),
    .status             (status),
    .occasions          (occasions),
    .last_cycles        (last_cycles),
    .capture_enable     (capture_enable),
    .ifft_enable        (ifft_enable),
    .fit_enable         (fit_enable),
    .search_enable      (search_enable),
    .panel_enable       (panel_enable),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_commit         (cfg_commit),
    .cfg_busy           (cfg_busy),
    .panel_reset        (pnl_reset),
    .capture_arm        (capture_arm),
    .capture_tag        (capture_tag),
    .capture_timeout    (capture_timeout),
    .capturing          (capturing),
    .capture_flags      (capture_flags),
    .beat               (beat),
    .load_first         (load_first),
    .load_second        (load_second),
    .term_write         (term_write),
    .term_panel         (term_panel),
    .term_address       (term_address),
    .term_data          (term_data),
    .start_element      (start_element),
    .comb_minus1        (comb_minus1),
    .threshold          (threshold),
    .calibration        (calibration),
    .tw_load            (tw_load),
    .tw_done            (tw_done),
    .conv_start         (conv_start),
    .conv_done          (conv_done),
    .conv_span          (conv_span),
    .fit_start          (fit_start),
    .fit_keep           (fit_keep),
    .fit_done           (fit_done),
    .calibrated         (calibrated),
    .ifft_start         (ifft_start),
    .ifft_busy          (ifft_busy),
    .ifft_panel         (ifft_panel),
    .profile_clear      (profile_clear),
    .search_start       (search_start),
    .search_panel       (search_panel),
    .search_done        (search_done),
    .report_index       (report_index),
    .sounding_result    (sounding_result),
    .calibration_result (calibration_result)
  );

  // Capture writers and memories
  assign capture_address = ifft_cap_read ? ifft_cap_address : fit_cap_address;

  for (genvar n = 0; n < 4; n++) begin : g_capture
    assign capture_read[n] = (ifft_cap_read && ifft_panel == n)
                          || (fit_cap_read && fit_cap_panel == n);

    tdoa_capture_writer u_writer (
      .clk            (capture_clk[n]),
      .reset          (core_reset),
      .arm            (capture_arm[n]),
      .tag            (capture_tag),
      .timeout        (capture_timeout),
      .panel_reset    (pnl_reset[n]),
      .entry_valid    (rd_valid[n]),
      .entry_data     (rd_data[n]),
      .entry_index    (rd_index[n]),
      .entry_tag      (rd_tag[n]),
      .entry_last     (rd_last[n]),
      .entry_short    (rd_short[n]),
      .entry_late     (rd_late[n]),
      .entry_overflow (rd_overflow[n]),
      .read           (capture_read[n]),
      .read_address   (capture_address),
      .read_data      (capture_data[n]),
      .capturing      (capturing[n]),
      .flags          (capture_flags[n])
    );
  end

  // Capture read registers, one per reader
  tdoa_capture_mux u_ifft_capture_mux (
    .clk         (ifft_clk),
    .read        (ifft_cap_read),
    .panel       (ifft_panel),
    .memory_data (capture_data),
    .data        (ifft_cap_data)
  );

  tdoa_capture_mux u_fit_capture_mux (
    .clk         (fit_clk),
    .read        (fit_cap_read),
    .panel       (fit_cap_panel),
    .memory_data (capture_data),
    .data        (fit_cap_data)
  );

  // Conversion terms
  tdoa_term_buffer u_term_buffer (
    .clk          (fit_clk),
    .reset        (core_reset),
    .load_first   (load_first),
    .load_second  (load_second),
    .beat         (beat),
    .seq_phase    (seq_phase),
    .seq_step     (seq_step),
    .seq_second   (seq_second),
    .conv_valid   (conv_valid),
    .conv_panel   (conv_panel),
    .conv_chain   (conv_chain),
    .conv_p       (conv_p),
    .conv_s       (conv_s),
    .conv_d       (conv_d),
    .term_write   (term_write),
    .term_panel   (term_panel),
    .term_address (term_address),
    .term_data    (term_data)
  );

  // Fit, twiddle loader and conversion
  tdoa_fit u_fit (
    .clk                (fit_clk),
    .reset              (core_reset),
    .tw_load            (tw_load),
    .tw_write           (tw_write),
    .tw_address         (tw_address),
    .tw_data            (tw_data),
    .tw_done            (tw_done),
    .fit_start          (fit_start),
    .fit_start_element  (start_element),
    .fit_comb_minus1    (comb_minus1),
    .fit_keep           (fit_keep),
    .cap_read           (fit_cap_read),
    .cap_panel          (fit_cap_panel),
    .cap_address        (fit_cap_address),
    .cap_data           (fit_cap_data),
    .result_valid       (result_valid),
    .result_panel       (result_panel),
    .result_chain       (result_chain),
    .result_a           (result_a),
    .result_b           (result_b),
    .result_c           (result_c),
    .fit_done           (fit_done),
    .conv_start         (conv_start),
    .conv_start_element (start_element),
    .conv_comb_minus1   (comb_minus1),
    .conv_zero          (calibration),
    .seq_phase          (seq_phase),
    .seq_step           (seq_step),
    .seq_second         (seq_second),
    .conv_valid         (conv_valid),
    .conv_panel         (conv_panel),
    .conv_chain         (conv_chain),
    .conv_p             (conv_p),
    .conv_s             (conv_s),
    .conv_d             (conv_d),
    .conv_span          (conv_span),
    .conv_done          (conv_done),
    .calibrated         (calibrated)
  );

  tdoa_calibration_results u_calibration_results (
    .clk         (fit_clk),
    .write       (result_valid),
    .write_panel (result_panel),
    .write_chain (result_chain),
    .result_a    (result_a),
    .result_b    (result_b),
    .result_c    (result_c),
    .read_index  (report_index),
    .read_data   (calibration_result)
  );

  // IFFT engine
  tdoa_ifft u_ifft (
    .clk         (ifft_clk),
    .reset       (core_reset),
    .start       (ifft_start),
    .busy        (ifft_busy),
    .cap_read    (ifft_cap_read),
    .cap_address (ifft_cap_address),
    .cap_data    (ifft_cap_data),
    .tw_write    (tw_write),
    .tw_address  (tw_address),
    .tw_data     (tw_data),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_data    (bin_data)
  );

  // Profile and path search
  tdoa_search u_search (
    .clk              (search_clk),
    .reset            (core_reset),
    .profile_clear    (profile_clear),
    .profile_panel    (ifft_panel),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_data         (bin_data),
    .search_start     (search_start),
    .search_panel     (search_panel),
    .search_threshold (threshold),
    .search_done      (search_done),
    .result_delay     (result_delay),
    .result_peak      (result_peak)
  );

  tdoa_sounding_results u_sounding_results (
    .clk         (search_clk),
    .write       (search_done),
    .write_panel (search_panel),
    .delay       (result_delay),
    .peak        (result_peak),
    .read_panel  (report_index[1:0]),
    .read_data   (sounding_result)
  );

endmodule
