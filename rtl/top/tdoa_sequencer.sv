// Occasion sequencer

module tdoa_sequencer (
  input  logic              clk,
  input  logic              reset,

  input  logic [63:0]       desc_tdata,
  input  logic              desc_tvalid,
  output logic              desc_tready,
  input  logic              desc_tlast,

  output logic [63:0]       rpt_tdata,
  output logic              rpt_tvalid,
  input  logic              rpt_tready,
  output logic              rpt_tlast,

  input  logic              register_write,
  input  logic [20:0]       register_word,
  output logic              control_enable,
  output logic [19:0]       timeout_value,
  output logic [7:0]        status,
  output logic [31:0]       occasions,
  output logic [19:0]       last_cycles,

  output logic [3:0]        capture_enable,
  output logic              ifft_enable,
  output logic              fit_enable,
  output logic              search_enable,
  output logic [3:0]        panel_enable,

  output logic [3:0]        cfg_we,
  output logic [3:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  output logic [3:0]        cfg_commit,
  input  logic [3:0]        cfg_busy,
  input  logic [3:0]        panel_reset,

  output logic [3:0]        capture_arm,
  output logic [1:0]        capture_tag,
  output logic              capture_timeout,
  input  logic [3:0]        capturing,
  input  logic [3:0][4:0]   capture_flags,

  output logic [63:0]       beat,
  output logic              load_first,
  output logic              load_second,
  input  logic              term_write,
  input  logic [1:0]        term_panel,
  input  logic [3:0]        term_address,
  input  logic [31:0]       term_data,

  output logic [9:0]        start_element,
  output logic [1:0]        comb_minus1,
  output logic [7:0]        threshold,
  output logic              calibration,

  output logic              tw_load,
  input  logic              tw_done,
  output logic              conv_start,
  input  logic              conv_done,
  input  logic [3:0]        conv_span,
  output logic              fit_start,
  output logic [3:0]        fit_keep,
  input  logic              fit_done,
  input  logic [3:0]        calibrated,

  output logic              ifft_start,
  input  logic              ifft_busy,
  output logic [1:0]        ifft_panel,

  output logic              profile_clear,
  output logic              search_start,
  output logic [1:0]        search_panel,
  input  logic              search_done,

  output logic [3:0]        report_index,
  input  logic [31:0]       sounding_result,
  input  logic [35:0]       calibration_result
);

  typedef enum logic [4:0] {
    LOAD_BEGIN,
    LOAD_START,
    LOAD_WAIT,
    IDLE,
    DESC_BODY,
    PREPARE,
    CONVERT_START,
    CONVERT_WAIT,
    CONVERT_DRAIN,
    ARM_WRITE,
    ARM_COMMIT,
    ARM_SETTLE,
    ARM_WAIT,
    CAPTURE,
    CAPTURE_END,
    CAPTURE_CHECK,
    DISARM_WRITE,
    DISARM_COMMIT,
    DISARM_SETTLE,
    DISARM_WAIT,
    IFFT_START,
    IFFT_SETTLE,
    IFFT_WAIT,
    SEARCH_READY,
    SEARCH_START,
    SEARCH_WAIT,
    FIT_START,
    FIT_WAIT,
    REPORT_LOAD,
    REPORT_SEND
  } state_type;

  state_type   state;
  state_type   state_next;

  logic        beat_valid;
  logic        beat_last;
  logic [1:0]  beat_count;
  logic        kind_bad;
  logic        descriptor_bad;
  logic [7:0]  symbol;
  logic [15:0] tag;

  logic [1:0]  ifft_panel_next;
  logic        search_pending;
  logic [1:0]  settle;
  logic [19:0] timeout_count;
  logic [19:0] cycle_count;
  logic [15:0] occasion_count;
  logic [15:0] error_count;
  logic        twiddles_loaded;
  logic [3:0]  reset_seen;

  logic [3:0][4:0] panel_flags;
  logic [3:0]  panel_error;
  logic [3:0]  timed_out;
  logic        all_ended;
  logic        arm_done;
  logic        disarm_done;
  logic [3:0]  last_index;
  logic [63:0] report_beat;
  logic        report_taken;
  logic        take;

  logic        rpt_valid;
  logic        rpt_last;

  logic        need_fit;
  logic        need_ifft;
  logic        need_search;
  logic        need_panel;
  logic        need_capture_all;
  logic        need_capture_ifft;

  // Panel flags and their summaries
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      panel_flags[n]    = capture_flags[n];
      panel_flags[n][2] = capture_flags[n][2] || reset_seen[n];
      panel_error[n]    = |panel_flags[n];
      timed_out[n]      = capture_flags[n][3];
    end
  end

  assign fit_keep    = ~panel_error;
  assign all_ended   = ~|capturing;
  assign arm_done    = &(~cfg_busy | ~capturing);
  assign disarm_done = &(~timed_out | ~cfg_busy | panel_reset);
  assign capture_tag = occasion_count[1:0];

  // Port handshakes
  assign desc_tready = !reset
                    && ((state == IDLE && control_enable && !beat_valid)
                     || (state == DESC_BODY && !(beat_valid && beat_last)));
  assign take         = desc_tvalid && desc_tready;
  assign rpt_tvalid   = rpt_valid && !reset;
  assign rpt_tlast    = rpt_last;
  assign report_taken = rpt_tvalid && rpt_tready;

  // Register each descriptor beat
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat      <= desc_tdata;
      beat_last <= desc_tlast;
    end
  end

  assign load_first  = state == DESC_BODY && beat_valid && beat_count == 2'd1;
  assign load_second = state == DESC_BODY && beat_valid && beat_count == 2'd2;

  // Choose the next step
  always_comb begin
    state_next      = state;
    ifft_panel_next = ifft_panel;
    case (state)
      LOAD_START: begin
        state_next = LOAD_WAIT;
      end
      LOAD_WAIT: begin
        if (tw_done) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (beat_valid && beat_last) begin
          state_next = REPORT_LOAD;
        end else if (beat_valid) begin
          state_next = DESC_BODY;
        end
      end
      DESC_BODY: begin
        if (beat_valid && beat_last) begin
          if (beat_count == 2'd2 && !kind_bad) begin
            state_next = PREPARE;
          end else begin
            state_next = REPORT_LOAD;
          end
        end
      end
      PREPARE: begin
        state_next = CONVERT_START;
      end
      CONVERT_START: begin
        state_next = CONVERT_WAIT;
      end
      CONVERT_WAIT: begin
        if (conv_done) begin
          state_next = CONVERT_DRAIN;
        end
      end
      CONVERT_DRAIN: begin
        if (!term_write) begin
          state_next = ARM_WRITE;
        end
      end
      ARM_WRITE: begin
        state_next = ARM_COMMIT;
      end
      ARM_COMMIT: begin
        state_next = ARM_SETTLE;
      end
      ARM_SETTLE: begin
        if (settle == 2'd3) begin
          state_next = ARM_WAIT;
        end
      end
      ARM_WAIT: begin
        if (arm_done) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (all_ended || timeout_count == '0) begin
          state_next = CAPTURE_END;
        end
      end
      CAPTURE_END: begin
        state_next = CAPTURE_CHECK;
      end
      CAPTURE_CHECK: begin
        if (|timed_out) begin
          state_next = DISARM_WRITE;
        end else if (calibration) begin
          state_next = FIT_START;
        end else begin
          state_next      = IFFT_START;
          ifft_panel_next = 2'd0;
        end
      end
      DISARM_WRITE: begin
        state_next = DISARM_COMMIT;
      end
      DISARM_COMMIT: begin
        state_next = DISARM_SETTLE;
      end
      DISARM_SETTLE: begin
        if (settle == 2'd3) begin
          state_next = DISARM_WAIT;
        end
      end
      DISARM_WAIT: begin
        if (disarm_done && calibration) begin
          state_next = FIT_START;
        end else if (disarm_done) begin
          state_next      = IFFT_START;
          ifft_panel_next = 2'd0;
        end
      end
      IFFT_START: begin
        state_next = IFFT_SETTLE;
      end
      IFFT_SETTLE: begin
        state_next = IFFT_WAIT;
      end
      IFFT_WAIT: begin
        if (!ifft_busy) begin
          state_next = SEARCH_READY;
        end
      end
      SEARCH_READY: begin
        if (!search_pending) begin
          state_next = SEARCH_START;
        end
      end
      SEARCH_START: begin
        if (ifft_panel == 2'd3) begin
          state_next = SEARCH_WAIT;
        end else begin
          state_next      = IFFT_START;
          ifft_panel_next = ifft_panel + 2'd1;
        end
      end
      SEARCH_WAIT: begin
        if (!search_pending) begin
          state_next = REPORT_LOAD;
        end
      end
      FIT_START: begin
        state_next = FIT_WAIT;
      end
      FIT_WAIT: begin
        if (fit_done) begin
          state_next = REPORT_LOAD;
        end
      end
      REPORT_LOAD: begin
        state_next = REPORT_SEND;
      end
      REPORT_SEND: begin
        if (report_taken && rpt_last) begin
          state_next = IDLE;
        end else if (report_taken) begin
          state_next = REPORT_LOAD;
        end
      end
      // LOAD_BEGIN and any unused code
      default: begin
        state_next = LOAD_START;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= LOAD_BEGIN;
      ifft_panel <= 2'd0;
    end else begin
      state      <= state_next;
      ifft_panel <= ifft_panel_next;
    end
  end

  // Open each region one cycle ahead of its first active edge
  assign need_fit = state_next inside {LOAD_START, LOAD_WAIT, DESC_BODY, PREPARE,
                                       CONVERT_START, CONVERT_WAIT, CONVERT_DRAIN,
                                       FIT_START, FIT_WAIT};
  assign need_ifft = state_next inside {LOAD_START, LOAD_WAIT, IFFT_START, IFFT_SETTLE,
                                        IFFT_WAIT};
  assign need_search = state_next inside {IFFT_START, IFFT_SETTLE, IFFT_WAIT,
                                          SEARCH_READY, SEARCH_START, SEARCH_WAIT};
  assign need_panel = state_next inside {PREPARE, CONVERT_START, CONVERT_WAIT,
                                         CONVERT_DRAIN, ARM_WRITE, ARM_COMMIT,
                                         ARM_SETTLE, ARM_WAIT, CAPTURE, CAPTURE_END,
                                         CAPTURE_CHECK, DISARM_WRITE, DISARM_COMMIT,
                                         DISARM_SETTLE, DISARM_WAIT};
  assign need_capture_all = state_next inside {ARM_WRITE, ARM_COMMIT, ARM_SETTLE,
                                               ARM_WAIT, CAPTURE, CAPTURE_END,
                                               FIT_START, FIT_WAIT};
  assign need_capture_ifft = state_next inside {IFFT_START, IFFT_SETTLE, IFFT_WAIT};

  // Every region stays open through reset so that its own reset lands
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_enable <= '1;
      ifft_enable    <= 1'b1;
      fit_enable     <= 1'b1;
      search_enable  <= 1'b1;
      panel_enable   <= '1;
    end else begin
      for (int n = 0; n < 4; n++) begin
        capture_enable[n] <= need_capture_all || (need_capture_ifft && ifft_panel_next == 2'(n));
      end
      ifft_enable    <= need_ifft;
      fit_enable     <= need_fit;
      search_enable  <= need_search;
      panel_enable   <= {4{need_panel}};
    end
  end

  // Issue unit pulses from the next step
  // A panel reset during the arm step can drop holding-register writes
  // while the commit still goes out, so such a panel is not captured at
  // all: its report carries the reset flag and the occasion does not wait
  // for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      tw_load         <= 1'b0;
      conv_start      <= 1'b0;
      capture_arm     <= '0;
      capture_timeout <= 1'b0;
      fit_start       <= 1'b0;
      ifft_start      <= 1'b0;
      profile_clear   <= 1'b0;
      search_start    <= 1'b0;
    end else begin
      tw_load         <= state_next == LOAD_START;
      conv_start      <= state_next == CONVERT_START;
      capture_arm     <= {4{state_next == ARM_COMMIT}} & ~(reset_seen | panel_reset);
      capture_timeout <= state == CAPTURE && state_next == CAPTURE_END && !all_ended;
      fit_start       <= state_next == FIT_START;
      ifft_start      <= state_next == IFFT_START;
      profile_clear   <= state_next == IFFT_START;
      search_start    <= state_next == SEARCH_START;
    end
  end

  // Take the descriptor fields
  always_ff @(posedge clk) begin
    if (state == IDLE && beat_valid) begin
      calibration   <= beat[0];
      kind_bad      <= beat[1];
      symbol        <= beat[9:2];
      start_element <= beat[19:10];
      comb_minus1   <= beat[21:20];
      threshold     <= beat[29:22];
      tag           <= beat[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count     <= 2'd0;
      descriptor_bad <= 1'b0;
    end else if (state == IDLE && beat_valid) begin
      beat_count     <= 2'd1;
      descriptor_bad <= beat_last;
    end else if (state == DESC_BODY && beat_valid) begin
      if (beat_count != 2'd3) begin
        beat_count <= beat_count + 2'd1;
      end
      if (beat_last && (beat_count != 2'd2 || kind_bad)) begin
        descriptor_bad <= 1'b1;
      end
    end
  end

  // Write and commit the partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_we     <= '0;
      cfg_commit <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        cfg_we[n]     <= state == ARM_WRITE
                      || (state == DISARM_WRITE && timed_out[n])
                      || (term_write && term_panel == 2'(n));
        cfg_commit[n] <= state == ARM_COMMIT
                      || (state == DISARM_COMMIT && timed_out[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_write) begin
      cfg_addr  <= term_address;
      cfg_wdata <= term_data;
    end else begin
      cfg_addr  <= 4'd12;
      cfg_wdata <= {4'd0, comb_minus1, start_element, symbol, 5'd0, capture_tag,
                    state == ARM_WRITE};
    end
  end

  // Count the settle cycles after a commit
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 2'd0;
    end else if (state == ARM_SETTLE || state == DISARM_SETTLE) begin
      settle <= settle + 2'd1;
    end else begin
      settle <= 2'd0;
    end
  end

  // Count the capture time-out
  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_count <= '0;
    end else if (state == ARM_WAIT) begin
      timeout_count <= timeout_value;
    end else if (state == CAPTURE && timeout_count != '0) begin
      timeout_count <= timeout_count - 20'd1;
    end
  end

  // Note panel resets during the occasion
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= '0;
    end else if (state == PREPARE) begin
      reset_seen <= panel_reset;
    end else begin
      reset_seen <= reset_seen | panel_reset;
    end
  end

  // Track the search in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      search_pending <= 1'b0;
    end else if (state == SEARCH_START) begin
      search_pending <= 1'b1;
    end else if (search_done) begin
      search_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_next == SEARCH_START) begin
      search_panel <= ifft_panel;
    end
  end

  // Build the report beats
  always_comb begin
    if (descriptor_bad) begin
      last_index = 4'd0;
    end else if (calibration) begin
      last_index = 4'd15;
    end else begin
      last_index = 4'd3;
    end
  end

  always_comb begin
    if (descriptor_bad) begin
      report_beat = {44'd0, 1'b1, 3'd0, tag};
    end else if (calibration) begin
      report_beat = {calibration_result, 1'b0, report_index[1:0],
                     panel_flags[report_index[3:2]], panel_error[report_index[3:2]],
                     1'b1, report_index[3:2], tag};
    end else begin
      report_beat = {sounding_result, 6'd0, conv_span[report_index[1:0]],
                     panel_flags[report_index[1:0]], panel_error[report_index[1:0]],
                     1'b0, report_index[1:0], tag};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid <= 1'b0;
    end else if (state == REPORT_LOAD) begin
      rpt_valid <= 1'b1;
    end else if (report_taken) begin
      rpt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPORT_LOAD) begin
      rpt_tdata <= report_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_last <= 1'b0;
    end else if (state == REPORT_LOAD) begin
      rpt_last <= report_index == last_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_index <= 4'd0;
    end else if (state == REPORT_SEND && report_taken) begin
      report_index <= report_index + 4'd1;
    end else if (state != REPORT_LOAD && state != REPORT_SEND) begin
      report_index <= 4'd0;
    end
  end

  // Measure and count occasions
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else if (state == DESC_BODY && state_next == PREPARE) begin
      cycle_count <= 20'd2;
    end else if (state != IDLE && cycle_count != '1) begin
      cycle_count <= cycle_count + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occasion_count <= '0;
      error_count    <= '0;
      last_cycles    <= '0;
    end else if (report_taken) begin
      if (rpt_tdata[19]) begin
        error_count <= error_count + 16'd1;
      end
      if (rpt_last && !descriptor_bad) begin
        occasion_count <= occasion_count + 16'd1;
        last_cycles    <= cycle_count;
      end
    end
  end

  assign occasions = {error_count, occasion_count};

  // Keep the twiddle state and register writes
  always_ff @(posedge clk) begin
    if (reset) begin
      twiddles_loaded <= 1'b0;
    end else if (state == LOAD_WAIT && tw_done) begin
      twiddles_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      control_enable <= 1'b1;
      timeout_value  <= 20'h10000;
    end else if (register_write && register_word[20]) begin
      timeout_value  <= register_word[19:0];
    end else if (register_write) begin
      control_enable <= register_word[0];
    end
  end

  assign status = {calibrated, 2'd0, !(state inside {LOAD_BEGIN, LOAD_START, LOAD_WAIT, IDLE}),
                   twiddles_loaded};

endmodule
