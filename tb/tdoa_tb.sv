// Lovebird-TDOA top-level testbench

module tdoa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int OCCASION_WORDS = 1064;
  localparam int CASE_DEPTH = 32768;
  localparam int EXPECT_WORD = 8;
  localparam int ALTERNATE_WORD = 24;
  localparam int ELEMENT_WORD = 40;
  localparam int CONTROL_WORDS = 40;
  localparam int LEAD_CYCLES = 300;
  localparam int OCCASION_LIMIT = 18000;
  localparam real RESET_NS = 100.0;

  // Inputs change 50 ps after the clock edge. Flops behind a clock gate can
  // see their edge a delta later in the simulator and would then take the
  // new value.
  localparam real DRIVE_NS = 0.05;

  localparam real RING_NS = 10.0;
  localparam real PANEL_PS = 1017.252;
  localparam logic [31:0] TOP_ID = 32'h7D0A0100;
  localparam logic [31:0] PANEL_ID = 32'h7D0A0200;
  localparam logic [31:0] TIMEOUT_RESET = 32'h10000;

  localparam int EVENT_NONE = 0;
  localparam int EVENT_LATE = 1;
  localparam int EVENT_RESET_AT_BEAT = 2;
  localparam int EVENT_STALL_AT_BEAT = 3;
  localparam int EVENT_RESET_AT_CYCLE = 4;
  localparam int EVENT_SINGLE_BEAT = 5;

  localparam int HOLD_RUN = 0;
  localparam int HOLD_CUT = 1;
  localparam int HOLD_PAUSED = 2;
  localparam int HOLD_SINGLE = 3;
  localparam int HOLD_OFFERED = 4;
  localparam int HOLD_RESUME = 5;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] panel_clock = 4'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] panel_reset_n = 4'b0;

  real core_period_ns = 0.941176;
  real panel_period_ns [4];
  real panel_phase_ns [4];

  // Ports
  logic [127:0] panel_tdata [4];
  logic [3:0] panel_tvalid = 4'b0;
  logic [3:0] panel_tready;
  logic [3:0] panel_tlast = 4'b0;
  logic [7:0] panel_tuser [4];

  logic [63:0] desc_tdata = '0;
  logic desc_tvalid = 1'b0;
  logic desc_tready;
  logic desc_tlast = 1'b0;

  logic [63:0] rpt_tdata;
  logic rpt_tvalid;
  logic rpt_tready = 1'b0;
  logic rpt_tlast;

  logic [511:0] bus_in = '0;
  logic [511:0] bus_out;

  logic [7:0] ring_rx_data = '0;
  logic ring_rx_frame = 1'b0;
  logic [7:0] ring_tx_data;
  logic ring_tx_frame;

  logic [25:0] scan_out;

  tdoa_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pnl_clk0         (panel_clock[0]),
    .pnl_clk1         (panel_clock[1]),
    .pnl_clk2         (panel_clock[2]),
    .pnl_clk3         (panel_clock[3]),
    .pnl_rst_n0       (panel_reset_n[0]),
    .pnl_rst_n1       (panel_reset_n[1]),
    .pnl_rst_n2       (panel_reset_n[2]),
    .pnl_rst_n3       (panel_reset_n[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .pnl0_axis_tdata  (panel_tdata[0]),
    .pnl0_axis_tvalid (panel_tvalid[0]),
    .pnl0_axis_tready (panel_tready[0]),
    .pnl0_axis_tlast  (panel_tlast[0]),
    .pnl0_axis_tuser  (panel_tuser[0]),
    .pnl1_axis_tdata  (panel_tdata[1]),
    .pnl1_axis_tvalid (panel_tvalid[1]),
    .pnl1_axis_tready (panel_tready[1]),
    .pnl1_axis_tlast  (panel_tlast[1]),
    .pnl1_axis_tuser  (panel_tuser[1]),
    .pnl2_axis_tdata  (panel_tdata[2]),
    .pnl2_axis_tvalid (panel_tvalid[2]),
    .pnl2_axis_tready (panel_tready[2]),
    .pnl2_axis_tlast  (panel_tlast[2]),
    .pnl2_axis_tuser  (panel_tuser[2]),
    .pnl3_axis_tdata  (panel_tdata[3]),
    .pnl3_axis_tvalid (panel_tvalid[3]),
    .pnl3_axis_tready (panel_tready[3]),
    .pnl3_axis_tlast  (panel_tlast[3]),
    .pnl3_axis_tuser  (panel_tuser[3]),
    .desc_tdata       (desc_tdata),
    .desc_tvalid      (desc_tvalid),
    .desc_tready      (desc_tready),
    .desc_tlast       (desc_tlast),
    .rpt_tdata        (rpt_tdata),
    .rpt_tvalid       (rpt_tvalid),
    .rpt_tready       (rpt_tready),
    .rpt_tlast        (rpt_tlast),
    .bus_in           (bus_in),
    .bus_out          (bus_out),
    .ring_rx_data     (ring_rx_data),
    .ring_rx_frame    (ring_rx_frame),
    .ring_tx_data     (ring_tx_data),
    .ring_tx_frame    (ring_tx_frame),
    .scan_en          (1'b0),
    .scan_in          (26'b0),
    .scan_out         (scan_out)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  logic [127:0] case_words [CASE_DEPTH];
  bit random_stalls = 1'b0;
  bit clocks_configured = 1'b0;

  bit stopping = 1'b0;

  task automatic note(input string message);
    if (!stopping) $display("%s", message);
  endtask

  task automatic fail(input string message);
    if (stopping) return;
    error_count++;
    $display("ERROR %t: %s", $realtime, message);
    if (error_count == 20) begin
      stopping = 1'b1;
      $display("stopping after 20 errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Core clock
  initial begin
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns += core_period_ns / 2.0;
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
    end
  end

  // Ring clock
  initial begin
    real edge_ns;
    edge_ns = 1.3;
    #(1.3);
    forever begin
      edge_ns += RING_NS / 2.0;
      #(edge_ns - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Start of the run
  //
  // Every reset pin is low from time 0 and reaches its domain two or three
  // edges later, so an output is neither taken nor judged before the fourth
  // edge of its own clock. Until then a random start state can show any
  // ready or valid high, and the bench offers nothing and holds rpt_tready low.
  localparam int START_EDGES = 4;

  // Reset windows
  //
  // Ports must be quiet from the fourth edge after a reset pin falls to the
  // second edge after it rises, and a panel stream must be ready from the
  // fourth edge after the rise, since each synchronizer takes two or three
  // edges each way.
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int panel_low_edges [4];
  int panel_high_edges [4];

  function automatic int next_low(input bit pin, input int low_edges, input int high_edges);
    if (pin) return low_edges;
    return (high_edges > 0) ? 1 : low_edges + 1;
  endfunction

  function automatic int next_high(input bit pin, input int high_edges);
    return pin ? high_edges + 1 : 0;
  endfunction

  function automatic bit quiet_window(input bit pin, input int low_edges, input int high_edges);
    if (!pin) return low_edges >= 4;
    return high_edges <= 2 && low_edges >= 3;
  endfunction

  // Check core ports in reset
  always @(posedge core_clk) begin
    int low;
    int high;
    low = next_low(core_rst_n, core_low_edges, core_high_edges);
    high = next_high(core_rst_n, core_high_edges);
    core_low_edges <= low;
    core_high_edges <= high;
    if (quiet_window(core_rst_n, low, high)) begin
      if (desc_tready) fail("desc_tready high while the core domain is in reset");
      if (rpt_tvalid) fail("rpt_tvalid high while the core domain is in reset");
    end
  end

  // Check the ring in reset
  always @(posedge ring_clk) begin
    int low;
    int high;
    low = next_low(ring_rst_n, ring_low_edges, ring_high_edges);
    high = next_high(ring_rst_n, ring_high_edges);
    ring_low_edges <= low;
    ring_high_edges <= high;
    if (quiet_window(ring_rst_n, low, high) && ring_tx_frame) begin
      fail("ring_tx_frame high while the ring domain is in reset");
    end
  end

  // Sample bus pass-through
  //
  // The bus stages have no reset. bus_out holds bus_in only from the second
  // edge after time 0, so it is judged from the third.
  logic [511:0] bus_history [2];
  int bus_edges = 0;

  always @(posedge core_clk) begin
    if (bus_edges >= 2 && bus_out !== bus_history[1]) begin
      fail($sformatf("bus_out differs from bus_in two cycles earlier (core_rst_n %0d)", core_rst_n));
    end
    bus_history[1] <= bus_history[0];
    bus_history[0] <= bus_in;
    bus_edges <= bus_edges + 1;
    for (int word = 0; word < 16; word++) begin
      bus_in[32 * word +: 32] <= #(DRIVE_NS) $urandom;
    end
  end

  // Report port
  typedef struct packed {
    logic [63:0] data;
    logic [63:0] mask;
    logic last;
    logic has_alternate;
    logic [63:0] other_data;
    logic [63:0] other_mask;
    logic other_last;
  } expected_beat_t;

  expected_beat_t expected [$];
  longint report_done_cycle = 0;
  int reports_done = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = '0;
  bit held_last = 1'b0;
  bit tolerate_reports = 1'b0;
  int alternate_errors = 0;
  int race_captures [4] = '{0, 0, 0, 0};
  int race_lates [4] = '{0, 0, 0, 0};
  bit hold_reports = 1'b0;

  always @(posedge core_clk) begin
    bit started;
    started = core_cycle >= START_EDGES - 1;

    if (held_valid && core_rst_n && core_high_edges >= 4) begin
      if (!rpt_tvalid || rpt_tdata !== held_data || rpt_tlast !== held_last) begin
        fail($sformatf("report beat changed while stalled: %016h last %0d, was %016h last %0d valid %0d",
                       rpt_tdata, rpt_tlast, held_data, held_last, rpt_tvalid));
      end
    end
    held_valid <= started && rpt_tvalid && !rpt_tready;
    held_data <= rpt_tdata;
    held_last <= rpt_tlast;

    if (started && rpt_tvalid && rpt_tready) begin
      if (expected.size() == 0 && tolerate_reports && !core_rst_n) begin
        note($sformatf("%t: report beat %016h taken as core_rst_n falls", $realtime, rpt_tdata));
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected report beat %016h last %0d", rpt_tdata, rpt_tlast));
      end else begin
        expected_beat_t beat;
        beat = expected.pop_front();

        // An arm that meets the first beat of its symbol may capture or answer late
        if ((rpt_tdata & beat.mask) === (beat.data & beat.mask) && rpt_tlast === beat.last) begin
          note($sformatf("%t: report %016h last %0d matches", $realtime, rpt_tdata, rpt_tlast));
          if (beat.has_alternate) race_captures[rpt_tdata[17:16]]++;
        end else if (beat.has_alternate && (rpt_tdata & beat.other_mask) === (beat.other_data & beat.other_mask)
                     && rpt_tlast === beat.other_last) begin
          note($sformatf("%t: report %016h last %0d matches the alternate", $realtime, rpt_tdata, rpt_tlast));
          alternate_errors += int'(beat.other_data[19]) - int'(beat.data[19]);
          race_lates[rpt_tdata[17:16]]++;
        end else if (beat.has_alternate) begin
          fail($sformatf("report beat %016h last %0d, expected %016h last %0d under mask %016h or %016h last %0d under mask %016h",
                         rpt_tdata, rpt_tlast, beat.data, beat.last, beat.mask, beat.other_data, beat.other_last, beat.other_mask));
        end else begin
          fail($sformatf("report beat %016h last %0d, expected %016h last %0d under mask %016h",
                         rpt_tdata, rpt_tlast, beat.data, beat.last, beat.mask));
        end
        if (beat.last) begin
          report_done_cycle <= core_cycle;
          reports_done <= reports_done + 1;
        end
      end
    end

    rpt_tready <= #(DRIVE_NS) (hold_reports || !started) ? 1'b0 : random_stalls ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  // Descriptor acceptance
  longint descriptor_cycle = 0;
  longint descriptor_first_cycle = 0;
  bit descriptor_open = 1'b0;

  always @(posedge core_clk) begin
    if (desc_tvalid && desc_tready) begin
      if (!descriptor_open) descriptor_first_cycle <= core_cycle;
      descriptor_open <= !desc_tlast;
      note($sformatf("%t: descriptor beat %016h last %0d", $realtime, desc_tdata, desc_tlast));
      descriptor_cycle <= core_cycle;
    end
    if (!core_rst_n) descriptor_open <= 1'b0;
  end

  // Panel streams
  bit [3:0] go_request = '0;
  int go_base [4];
  int go_element_base [4];
  int element_base = 0;
  bit [3:0] panel_reset_request = '0;
  bit [3:0] symbol_break_request = '0;
  bit [3:0] armed_active = '0;
  longint armed_start_cycle [4];
  int armed_done [4];
  int armed_beats [4];
  logic [7:0] reset_symbol [4];
  real panel_reset_hold_ns [4];
  int hold_state [4];
  logic [7:0] single_symbol [4];

  function automatic logic [127:0] filler(input int beat, input int panel);
    logic [127:0] word;
    for (int chain = 0; chain < 4; chain++) begin
      logic [15:0] in_phase;
      in_phase = 16'(beat * 3 + chain * 1000 + panel * 17);
      word[32 * chain +: 32] = {~in_phase, in_phase};
    end
    return word;
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_panel
    real panel_edge_ns;
    int beat;
    int length;
    int symbol_start;
    int symbol_comb;
    int event_kind;
    int event_beat;
    int skew;
    int stall;
    int stall_length;
    int base;
    int element_base_of_panel;
    int idle_symbol;
    bit armed;
    bit go_pending;
    bit break_pending;
    bit reset_after_last;

    // Panel clock
    initial begin
      wait (clocks_configured);
      panel_edge_ns = panel_phase_ns[p];
      #(panel_edge_ns);
      forever begin
        panel_edge_ns += panel_period_ns[p] / 2.0;
        #(panel_edge_ns - $realtime);
        panel_clock[p] = ~panel_clock[p];
      end
    end

    // Panel reset pin
    initial begin
      #(RESET_NS);
      @(negedge panel_clock[p]);
      panel_reset_n[p] = 1'b1;
      forever begin
        wait (panel_reset_request[p]);
        @(negedge panel_clock[p]);
        panel_reset_request[p] = 1'b0;
        panel_reset_n[p] = 1'b0;
        #(panel_reset_hold_ns[p]);
        @(negedge panel_clock[p]);
        panel_reset_n[p] = 1'b1;
      end
    end

    // Offer the stream once the panel reset has acted
    initial begin
      repeat (START_EDGES) @(posedge panel_clock[p]);
      panel_tvalid[p] <= #(DRIVE_NS) 1'b1;
    end

    // Ready rules
    always @(posedge panel_clock[p]) begin
      int low;
      int high;
      low = next_low(panel_reset_n[p], panel_low_edges[p], panel_high_edges[p]);
      high = next_high(panel_reset_n[p], panel_high_edges[p]);
      panel_low_edges[p] <= low;
      panel_high_edges[p] <= high;
      if (quiet_window(panel_reset_n[p], low, high) && panel_tready[p]) begin
        fail($sformatf("pnl%0d_axis_tready high while panel %0d is in reset", p, p));
      end
      if (panel_reset_n[p] && high >= 4 && !panel_tready[p]) begin
        fail($sformatf("pnl%0d_axis_tready low while panel %0d is out of reset", p, p));
      end
    end

    // Stream driver
    function automatic logic [127:0] armed_data(input int index);
      int offset;
      offset = index - symbol_start;
      if (offset >= 0 && offset % symbol_comb == 0 && offset / symbol_comb < 256) begin
        return case_words[element_base_of_panel + ELEMENT_WORD + 256 * p + offset / symbol_comb];
      end
      return filler(index, p);
    endfunction

    always @(posedge panel_clock[p]) begin
      logic [127:0] control;
      logic [63:0] descriptor;
      bit taken;
      taken = panel_tvalid[p] && panel_tready[p];

      if (go_request[p]) begin
        go_request[p] = 1'b0;
        go_pending = 1'b1;
        base = go_base[p];
        element_base_of_panel = go_element_base[p];
        control = case_words[base + 4 + p];
        descriptor = case_words[base + 1][63:0];
        length = int'(control[15:0]);
        event_kind = int'(control[31:24]);
        event_beat = int'(control[47:32]);
        skew = int'(control[63:48]);
        stall_length = int'(control[95:64]);
        symbol_start = int'(descriptor[19:10]);
        symbol_comb = int'(descriptor[21:20]) + 1;
      end
      if (symbol_break_request[p]) begin
        symbol_break_request[p] = 1'b0;
        break_pending = 1'b1;
      end
      if (go_pending && skew > 0) skew--;

      // Pause the stream between beats, or offer one single-beat symbol
      if (hold_state[p] == HOLD_SINGLE) begin
        hold_state[p] = HOLD_OFFERED;
        panel_tuser[p] <= #(DRIVE_NS) single_symbol[p];
        panel_tdata[p] <= #(DRIVE_NS) filler(0, p);
        panel_tlast[p] <= #(DRIVE_NS) 1'b1;
        panel_tvalid[p] <= #(DRIVE_NS) 1'b1;
      end else if (hold_state[p] == HOLD_OFFERED && taken) begin
        hold_state[p] = HOLD_PAUSED;
        panel_tvalid[p] <= #(DRIVE_NS) 1'b0;
      end else if (hold_state[p] == HOLD_RESUME) begin
        hold_state[p] = HOLD_RUN;
        idle_symbol++;
        beat = 0;
        panel_tuser[p] <= #(DRIVE_NS) 8'(8'hE0 + idle_symbol % 16);
        panel_tdata[p] <= #(DRIVE_NS) filler(0, p);
        panel_tlast[p] <= #(DRIVE_NS) 1'b0;
        panel_tvalid[p] <= #(DRIVE_NS) 1'b1;
      end else if (stall > 0) begin
        stall--;
        if (stall == 0) panel_tvalid[p] <= #(DRIVE_NS) 1'b1;
      end else if (taken) begin
        if (armed) begin
          armed_beats[p] <= beat + 1;
          if (beat == 0) armed_start_cycle[p] <= core_cycle;
          if (event_kind == EVENT_RESET_AT_BEAT && beat == event_beat) panel_reset_request[p] = 1'b1;
          if (event_kind == EVENT_STALL_AT_BEAT && beat == event_beat) begin
            stall = stall_length;
            panel_tvalid[p] <= #(DRIVE_NS) 1'b0;
          end
        end
        if (panel_tlast[p]) begin
          if (armed) begin
            armed = 1'b0;
            armed_active[p] = 1'b0;
            armed_done[p] = armed_done[p] + 1;
          end
          if (reset_after_last) begin
            reset_after_last = 1'b0;
            panel_reset_request[p] = 1'b1;
            reset_symbol[p] = 8'(8'hE0 + (idle_symbol + 1) % 16);
          end
          if (go_pending && skew == 0) begin
            go_pending = 1'b0;
            armed = 1'b1;
            armed_active[p] = 1'b1;
            beat = 0;
            panel_tuser[p] <= #(DRIVE_NS) case_words[base + 4 + p][23:16];
            panel_tdata[p] <= #(DRIVE_NS) armed_data(0);
            panel_tlast[p] <= #(DRIVE_NS) (length == 1);
          end else begin
            idle_symbol++;
            beat = 0;
            panel_tuser[p] <= #(DRIVE_NS) 8'(8'hE0 + idle_symbol % 16);
            panel_tdata[p] <= #(DRIVE_NS) filler(0, p);
            panel_tlast[p] <= #(DRIVE_NS) 1'b0;
          end
        end else begin
          beat++;
          if (armed) begin
            panel_tdata[p] <= #(DRIVE_NS) armed_data(beat);
            panel_tlast[p] <= #(DRIVE_NS) (beat == length - 1);
          end else begin
            panel_tdata[p] <= #(DRIVE_NS) filler(beat, p);
            panel_tlast[p] <= #(DRIVE_NS) (go_pending && skew == 0) || beat >= 2999 || break_pending;
            if (break_pending) begin
              break_pending = 1'b0;
              reset_after_last = 1'b1;
            end
            if (hold_state[p] == HOLD_CUT) begin
              hold_state[p] = HOLD_PAUSED;
              panel_tvalid[p] <= #(DRIVE_NS) 1'b0;
            end
          end
        end
      end
    end

    initial begin
      beat = 0;
      armed = 1'b0;
      go_pending = 1'b0;
      break_pending = 1'b0;
      reset_after_last = 1'b0;
      stall = 0;
      skew = 0;
      base = 0;
      length = 1;
      symbol_start = 0;
      symbol_comb = 1;
      event_kind = 0;
      event_beat = 0;
      stall_length = 0;
      idle_symbol = p * 5;
      armed_done[p] = 0;
      armed_beats[p] = 0;
      armed_start_cycle[p] = 0;
      panel_low_edges[p] = 0;
      panel_high_edges[p] = 0;
      reset_symbol[p] = 8'h00;
      panel_reset_hold_ns[p] = RESET_NS;
      hold_state[p] = HOLD_RUN;
      single_symbol[p] = 8'h00;
      panel_tuser[p] = 8'(8'hE0 + idle_symbol % 16);
      panel_tdata[p] = filler(0, p);
    end
  end

  // Ring driver and monitor
  longint tx_start_cycle = 0;
  int tx_frames = 0;
  int tx_length = 0;
  logic [7:0] last_tx [6];
  int last_tx_length = 0;
  longint rx_start_cycle = 0;

  always @(posedge ring_clk) begin
    if (ring_cycle < START_EDGES - 1) begin
      tx_length <= 0;
    end else if (ring_tx_frame) begin
      if (tx_length == 0) tx_start_cycle <= ring_cycle;
      if (tx_length < 6) last_tx[tx_length] <= ring_tx_data;
      tx_length <= tx_length + 1;
    end else if (tx_length > 0) begin
      last_tx_length <= tx_length;
      tx_frames <= tx_frames + 1;
      tx_length <= 0;
    end
  end

  task automatic ring_send(input logic [7:0] frame_bytes [6], input int length);
    @(posedge ring_clk);
    rx_start_cycle = ring_cycle + 1;
    for (int index = 0; index < length; index++) begin
      ring_rx_frame <= #(DRIVE_NS) 1'b1;
      ring_rx_data <= #(DRIVE_NS) frame_bytes[index];
      @(posedge ring_clk);
    end
    ring_rx_frame <= #(DRIVE_NS) 1'b0;
    ring_rx_data <= #(DRIVE_NS) 8'h00;
  endtask

  task automatic ring_wait_frame(output bit received);
    int frames;
    frames = tx_frames;
    received = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge ring_clk);
      if (tx_frames != frames) begin
        received = 1'b1;
        break;
      end
    end
  endtask

  task automatic ring_access(input bit write, input int node, input int register, input logic [31:0] write_data,
                             output logic [31:0] read_data, input bit answer_expected = 1'b1);
    logic [7:0] frame_bytes [6];
    bit received;
    frame_bytes[0] = {write, 3'(node), 1'b0, 3'b101};
    frame_bytes[1] = 8'(register);
    for (int index = 0; index < 4; index++) frame_bytes[2 + index] = write_data[8 * index +: 8];
    fork
      ring_send(frame_bytes, 6);
      ring_wait_frame(received);
    join
    read_data = {last_tx[5], last_tx[4], last_tx[3], last_tx[2]};
    if (!received) begin
      fail($sformatf("ring frame to node %0d register %0d never returned", node, register));
      return;
    end
    if (last_tx_length != 6) fail($sformatf("ring frame returned with %0d bytes", last_tx_length));
    if (tx_start_cycle - rx_start_cycle != 6) begin
      fail($sformatf("ring latency %0d cycles, expected 6", tx_start_cycle - rx_start_cycle));
    end
    if (last_tx[0] !== (frame_bytes[0] | {4'b0, answer_expected, 3'b0})) begin
      fail($sformatf("ring byte 0 returned %02h, expected %02h", last_tx[0], frame_bytes[0] | {4'b0, answer_expected, 3'b0}));
    end
    if (last_tx[1] !== frame_bytes[1]) fail($sformatf("ring byte 1 returned %02h, expected %02h", last_tx[1], frame_bytes[1]));
    if ((write || !answer_expected) && read_data !== write_data) begin
      fail($sformatf("ring frame data returned %08h, expected %08h unchanged", read_data, write_data));
    end
  endtask

  task automatic ring_read(input int node, input int register, output logic [31:0] value);
    ring_access(1'b0, node, register, 32'h0, value);
  endtask

  task automatic ring_write(input int node, input int register, input logic [31:0] value);
    logic [31:0] unused;
    ring_access(1'b1, node, register, value, unused);
    repeat (5) @(posedge ring_clk);
  endtask

  task automatic ring_expect(input int node, input int register, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    ring_read(node, register, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("ring node %0d register %0d reads %08h, expected %08h under mask %08h", node, register, value, expected, mask));
    end else begin
      note($sformatf("%t: ring node %0d register %0d reads %08h", $realtime, node, register, value));
    end
  endtask

  // Waits
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready(input int limit);
    int cycles;
    cycles = 0;
    while (!desc_tready && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!desc_tready) fail($sformatf("desc_tready not high within %0d cycles", limit));
  endtask

  // Resets
  //
  // Each pin moves on a falling edge of its own clock, so the bench and the
  // synchronizer agree on the edge that first sees it.
  task automatic pulse_core_reset(input real hold_ns);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(hold_ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real hold_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(hold_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic all_resets(input real hold_ns);
    panel_reset_request = 4'b1111;
    fork
      pulse_core_reset(hold_ns);
      pulse_ring_reset(hold_ns);
    join
    while (panel_reset_request != 0 || panel_reset_n != 4'b1111) @(posedge core_clk);
  endtask

  // Descriptor port
  //
  // Holds each beat with tvalid high until it is taken, so the first beat
  // after a reset goes in the first cycle that desc_tready is high.
  task automatic send_descriptor(input int base, input bit gaps);
    int count;
    count = (case_words[base][121:120] == 0) ? 3 : int'(case_words[base][121:120]);
    for (int index = 0; index < count; index++) begin
      logic [127:0] word;
      word = case_words[base + 1 + index];
      if (gaps) begin
        repeat ($urandom_range(0, 3)) @(posedge core_clk);
      end
      desc_tdata <= #(DRIVE_NS) word[63:0];
      desc_tlast <= #(DRIVE_NS) word[64];
      desc_tvalid <= #(DRIVE_NS) 1'b1;
      do @(posedge core_clk); while (!(desc_tvalid && desc_tready));
      desc_tvalid <= #(DRIVE_NS) 1'b0;
      desc_tdata <= #(DRIVE_NS) '0;
      desc_tlast <= #(DRIVE_NS) 1'b0;
    end
  endtask

  // Paused streams
  task automatic wait_hold(input int panel, input int state, input string where);
    int cycles;
    cycles = 0;
    while (hold_state[panel] != state && cycles < 2000) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (hold_state[panel] != state) fail($sformatf("panel %0d stream never reached %s", panel, where));
  endtask

  // Reset a paused panel, then offer one single-beat symbol
  //
  // The stream pauses in the middle of a symbol before the reset, so the
  // beat after the reset must still begin a new symbol. The stream pauses
  // again after that beat, so PANEL_SYMBOL only shows the symbol if the beat
  // was taken as a first beat, and an arm for it must answer late.
  task automatic panel_single_symbol(input int p, input logic [7:0] symbol);
    // Pause in the middle of an idle symbol
    hold_state[p] = HOLD_CUT;
    wait_hold(p, HOLD_PAUSED, "a pause inside a symbol");
    note($sformatf("%t: panel %0d stream paused inside a symbol", $realtime, p));

    // Hold the panel reset for 600 ns and read the registers in it
    panel_reset_hold_ns[p] = 600.0;
    panel_reset_request[p] = 1'b1;
    wait (!panel_reset_n[p]);
    repeat (12) @(posedge ring_clk);
    ring_expect(p + 1, 3, 32'h0, 32'h1FF);
    ring_expect(p + 1, 2, 32'h0);
    if (panel_reset_n[p] !== 1'b0) fail($sformatf("pnl_rst_n%0d rose before its registers were read", p));
    wait (panel_reset_n[p]);
    panel_reset_hold_ns[p] = RESET_NS;

    // Read the reset value until a symbol begins
    repeat (12) @(posedge ring_clk);
    ring_expect(p + 1, 3, 32'h0, 32'h1FF);

    // Offer the symbol and read it back
    single_symbol[p] = symbol;
    hold_state[p] = HOLD_SINGLE;
    wait_hold(p, HOLD_PAUSED, "a pause after its single-beat symbol");
    repeat (12) @(posedge ring_clk);
    ring_expect(p + 1, 3, {24'h0, symbol}, 32'h1FF);
  endtask

  // Occasion
  longint largest_occasion = 0;
  longint measured_first = 0;
  longint measured_last = 0;
  longint measured_done = -1;

  task automatic push_expected(input int base, input int count);
    for (int index = 0; index < count; index++) begin
      logic [127:0] word;
      logic [127:0] mask;
      logic [127:0] other_word;
      logic [127:0] other_mask;
      word = case_words[base + EXPECT_WORD + 2 * index];
      mask = case_words[base + EXPECT_WORD + 2 * index + 1];
      other_word = case_words[base + ALTERNATE_WORD + 2 * index];
      other_mask = case_words[base + ALTERNATE_WORD + 2 * index + 1];
      expected.push_back('{data: word[63:0], mask: mask[63:0], last: word[64], has_alternate: case_words[base][20],
                           other_data: other_word[63:0], other_mask: other_mask[63:0], other_last: other_word[64]});
    end
  endtask

  task automatic start_streams(input int base, input int elements, input bit late_only);
    for (int p = 0; p < 4; p++) begin
      bit late;
      late = int'(case_words[base + 4 + p][31:24]) == EVENT_LATE;
      if (late == late_only) begin
        go_base[p] = base;
        go_element_base[p] = elements;
        go_request[p] = 1'b1;
      end
    end
  endtask

  task automatic panel_cycle_reset(input int base, input longint accepted);
    for (int p = 0; p < 4; p++) begin
      logic [127:0] control;
      control = case_words[base + 4 + p];
      if (int'(control[31:24]) == EVENT_RESET_AT_CYCLE) begin
        automatic int panel = p;
        automatic int offset = int'(control[47:32]);
        fork
          begin
            while (core_cycle < accepted + offset) @(posedge core_clk);
            panel_reset_request[panel] = 1'b1;
          end
        join_none
      end
    end
  endtask

  function automatic int occasion_base(input int index);
    int base;
    base = 1;
    for (int previous = 0; previous < index; previous++) begin
      base += (case_words[base][9] || case_words[base][19]) ? CONTROL_WORDS : OCCASION_WORDS;
    end
    return base;
  endfunction

  task automatic run_occasion(input int index, input bit overlap);
    int base;
    logic [127:0] control;
    int expected_beats;
    bit core_reset;
    bit streams;
    logic [31:0] timeout;
    longint accepted;
    int done_before [4];
    bit has_late;
    int reports_before;
    bit finished;
    longint start_cycle;
    longint cycles;
    bit clean;
    int lead;

    base = occasion_base(index);
    control = case_words[base];

    // Take the elements of the last occasion that carried its own
    if (!control[19]) element_base = base;
    expected_beats = int'(control[7:0]);
    core_reset = control[8];
    streams = !control[9];
    timeout = control[95:64];
    lead = (control[111:96] != 0) ? int'(control[111:96]) : LEAD_CYCLES;
    note($sformatf("%t: occasion %0d of %s, %0d report beats expected", $realtime, index, test_name, expected_beats));

    // Prepare the occasion
    if (timeout != 0) begin
      ring_write(0, 3, timeout);
    end
    if (control[13:10] != 0) begin
      for (int p = 0; p < 4; p++) begin
        if (control[10 + p]) symbol_break_request[p] = 1'b1;
      end
      while (symbol_break_request != 0 || panel_reset_request != 0) @(posedge core_clk);
      #(RESET_NS + 20.0);
      core_cycles(20);
      for (int p = 0; p < 4; p++) begin
        if (control[10 + p]) ring_expect(p + 1, 3, {24'h0, reset_symbol[p]}, 32'h000001FF);
      end
    end
    if (control[15]) begin
      note($sformatf("%t: every reset asserted together", $realtime));
      all_resets(RESET_NS);
    end

    // Abandon a descriptor by core reset
    if (control[17]) begin
      for (int index = 0; index < 2; index++) begin
        logic [127:0] word;
        word = case_words[base + 1 + index];
        desc_tdata <= #(DRIVE_NS) word[63:0];
        desc_tlast <= #(DRIVE_NS) word[64];
        desc_tvalid <= #(DRIVE_NS) 1'b1;
        do @(posedge core_clk); while (!(desc_tvalid && desc_tready));
      end
      desc_tdata <= #(DRIVE_NS) case_words[base + 3][63:0];
      desc_tlast <= #(DRIVE_NS) case_words[base + 3][64];
      note($sformatf("%t: core_rst_n asserted inside a descriptor", $realtime));
      pulse_core_reset(RESET_NS);
      desc_tvalid <= #(DRIVE_NS) 1'b0;
      desc_tlast <= #(DRIVE_NS) 1'b0;
    end

    for (int p = 0; p < 4; p++) done_before[p] = armed_done[p];
    has_late = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (int'(case_words[base + 4 + p][31:24]) == EVENT_LATE) has_late = 1'b1;
    end

    // Start late panels first
    if (streams && has_late) begin
      start_streams(base, element_base, 1'b1);
      for (int p = 0; p < 4; p++) begin
        if (int'(case_words[base + 4 + p][31:24]) == EVENT_LATE) begin
          while (armed_beats[p] < 64 || !armed_active[p]) @(posedge core_clk);
        end
      end
    end

    // Leave panels paused after a single-beat symbol of the armed number
    for (int p = 0; p < 4; p++) begin
      if (int'(case_words[base + 4 + p][31:24]) == EVENT_SINGLE_BEAT) begin
        panel_single_symbol(p, case_words[base + 4 + p][23:16]);
      end
    end

    // Send the descriptor
    reports_before = reports_done;
    push_expected(base, expected_beats);
    send_descriptor(base, random_stalls);
    accepted = core_cycle;
    note($sformatf("%t: descriptor accepted at cycle %0d", $realtime, accepted));
    if (streams) begin
      automatic int elements = element_base;
      automatic int lead_cycles = lead;
      panel_cycle_reset(base, accepted);
      fork
        begin
          core_cycles(lead_cycles);
          start_streams(base, elements, 1'b0);
        end
      join_none
    end

    // Abandon by core reset
    if (core_reset) begin
      while (core_cycle < accepted + int'(control[47:32])) @(posedge core_clk);
      note($sformatf("%t: core_rst_n asserted %0d cycles after the descriptor", $realtime, core_cycle - accepted));
      pulse_core_reset(RESET_NS);
      measured_done = -1;
      if (control[63:48] != 0) begin
        core_cycles(int'(control[63:48]) - 1);
        note($sformatf("%t: core_rst_n asserted again %0d cycles after the release", $realtime, int'(control[63:48]) - 1));
        pulse_core_reset(RESET_NS);
      end
      core_cycles(4);
      if (overlap) return;
      if (streams) begin
        for (int p = 0; p < 4; p++) begin
          while (armed_done[p] == done_before[p]) @(posedge core_clk);
        end
      end
      return;
    end
    if (overlap) return;

    // Read STATUS during the occasion
    if (control[18]) begin
      core_cycles(1500);
      ring_expect(0, 2, 32'h3, 32'h3);
    end

    // Abandon offered reports by core reset
    if (control[16]) begin
      hold_reports = 1'b1;
      while (!rpt_tvalid) @(posedge core_clk);
      core_cycles(5);
      tolerate_reports = 1'b1;
      hold_reports = 1'b0;
      note($sformatf("%t: core_rst_n asserted while a report beat is offered", $realtime));
      pulse_core_reset(RESET_NS);
      measured_done = -1;
      core_cycles(4);
      tolerate_reports = 1'b0;
      expected.delete();
      return;
    end

    // Wait for the last report beat
    finished = 1'b0;
    for (int cycles_waited = 0; cycles_waited < 80000; cycles_waited++) begin
      @(posedge core_clk);
      if (reports_done > reports_before) begin
        finished = 1'b1;
        break;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (hold_state[p] == HOLD_PAUSED) begin
        hold_state[p] = HOLD_RESUME;
        wait_hold(p, HOLD_RUN, "its idle symbols again");
      end
    end
    if (!finished) begin
      fail($sformatf("occasion %0d gave %0d of its %0d report beats", index, expected_beats - expected.size(), expected_beats));
      expected.delete();
      return;
    end
    measured_first = descriptor_first_cycle;
    measured_last = descriptor_cycle;
    measured_done = report_done_cycle;

    // Measure from the earliest armed symbol
    if (streams) begin
      for (int p = 0; p < 4; p++) begin
        int waited;
        waited = 0;
        while (armed_done[p] == done_before[p] && waited < 20000) begin
          @(posedge core_clk);
          waited++;
        end
      end
      start_cycle = armed_start_cycle[0];
      for (int p = 1; p < 4; p++) begin
        if (armed_start_cycle[p] < start_cycle) start_cycle = armed_start_cycle[p];
      end
      cycles = report_done_cycle - start_cycle;
      if (cycles > largest_occasion) largest_occasion = cycles;
      clean = !random_stalls && control[17:8] == 0 && control[111:96] == 0;
      for (int p = 0; p < 4; p++) begin
        int kind;
        kind = int'(case_words[base + 4 + p][31:24]);
        if (kind == EVENT_STALL_AT_BEAT || kind == EVENT_RESET_AT_BEAT || kind == EVENT_RESET_AT_CYCLE) clean = 1'b0;
        if (case_words[base + 4 + p][23:16] != case_words[base + 1][9:2]) clean = 1'b0;
      end
      note($sformatf("%t: occasion %0d took %0d core cycles%s", $realtime, index, cycles, clean ? "" : " (not held to the limit)"));
      if (clean && cycles > OCCASION_LIMIT) begin
        fail($sformatf("occasion %0d took %0d core cycles, more than %0d", index, cycles, OCCASION_LIMIT));
      end
    end
  endtask

  // Tests
  task automatic run_case_file();
    int count;
    count = int'(case_words[0][15:0]);
    if (case_words[0][127:96] !== 32'h7D0AC0DE) begin
      fail($sformatf("case file tests/cases/%s.hex is missing or unreadable", test_name));
      return;
    end
    for (int index = 0; index < count; index++) begin
      run_occasion(index, 1'b0);
    end
  endtask

  task automatic test_stalls();
    int count;
    count = int'(case_words[0][15:0]);
    // Offer each descriptor while the previous occasion runs
    for (int index = 0; index < count; index++) begin
      run_occasion(index, 1'b1);
      if (reports_done != index) begin
        fail($sformatf("descriptor %0d taken with %0d occasions ended", index, reports_done));
      end
    end
    for (int cycles_waited = 0; cycles_waited < 80000 && expected.size() > 0; cycles_waited++) begin
      @(posedge core_clk);
    end
    if (expected.size() > 0) fail($sformatf("%0d report beats never came", expected.size()));
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [7:0] frame_bytes [6];
    bit received;

    // Read identifiers
    ring_expect(0, 0, TOP_ID);
    for (int node = 1; node <= 4; node++) ring_expect(node, 0, PANEL_ID);
    ring_expect(0, 1, 32'h1);
    ring_expect(0, 2, 32'h1, 32'h3);
    ring_expect(0, 3, TIMEOUT_RESET);
    for (int node = 1; node <= 4; node++) ring_expect(node, 2, 32'h0);

    // Unknown registers and nodes
    ring_expect(0, 9, 32'h0);
    ring_expect(3, 200, 32'h0);
    ring_access(1'b0, 6, 1, 32'h12345678, value, 1'b0);
    ring_access(1'b1, 5, 3, 32'hCAFE0001, value, 1'b0);
    ring_expect(0, 3, TIMEOUT_RESET);

    // Pass a short frame unchanged
    frame_bytes[0] = 8'h85;
    frame_bytes[1] = 8'h03;
    frame_bytes[2] = 8'h11;
    frame_bytes[3] = 8'h22;
    frame_bytes[4] = 8'h00;
    frame_bytes[5] = 8'h00;
    fork
      ring_send(frame_bytes, 4);
      ring_wait_frame(received);
    join
    // Allow the answer bit, which a node sets before it can see the length
    if (!received || last_tx_length != 4 || (last_tx[0] & 8'hF7) != 8'h85 || last_tx[1] != 8'h03 ||
        last_tx[2] != 8'h11 || last_tx[3] != 8'h22) begin
      fail($sformatf("short ring frame came back as %0d bytes starting %02h", last_tx_length, last_tx[0]));
    end
    ring_expect(0, 3, TIMEOUT_RESET);

    // Write and read back
    ring_write(0, 3, 32'h0000_5A5A);
    ring_expect(0, 3, 32'h0000_5A5A);
    ring_write(0, 3, 32'hFFFF_FFFF);
    ring_expect(0, 3, 32'h000F_FFFF, 32'h000F_FFFF);
    ring_write(0, 3, TIMEOUT_RESET);
    ring_write(2, 1, 32'h1);
    ring_expect(2, 1, 32'h0);

    // Refuse descriptors while disabled
    ring_write(0, 1, 32'h0);
    ring_expect(0, 1, 32'h0);
    desc_tdata <= #(DRIVE_NS) case_words[2][63:0];
    desc_tvalid <= #(DRIVE_NS) 1'b1;
    desc_tlast <= #(DRIVE_NS) 1'b0;
    repeat (300) begin
      @(posedge core_clk);
      if (desc_tready) fail("desc_tready high while CONTROL.enable is 0");
    end
    desc_tvalid <= #(DRIVE_NS) 1'b0;
    ring_write(0, 1, 32'h1);
    ring_expect(0, 1, 32'h1);
    wait_ready(200);

    // Sweep ring_rst_n over a TIMEOUT write
    for (int offset = 0; offset < 12; offset++) begin
      logic [7:0] write_bytes [6];
      write_bytes[0] = 8'h80;
      write_bytes[1] = 8'h03;
      write_bytes[2] = 8'h00;
      write_bytes[3] = 8'(8'h10 + offset);
      write_bytes[4] = 8'h00;
      write_bytes[5] = 8'h00;
      fork
        ring_send(write_bytes, 6);
        begin
          repeat (offset) @(posedge ring_clk);
          #(1.0);
          ring_rst_n = 1'b0;
          #(RESET_NS);
          ring_rst_n = 1'b1;
        end
      join
      repeat (4) @(posedge ring_clk);
      ring_read(0, 3, value);
      if (value !== TIMEOUT_RESET && value !== {16'h0, 8'(8'h10 + offset), 8'h00}) begin
        fail($sformatf("TIMEOUT reads %08h after ring_rst_n at byte %0d of a write", value, offset));
      end else begin
        note($sformatf("%t: ring_rst_n at byte %0d of a TIMEOUT write leaves %08h", $realtime, offset, value));
      end
      ring_write(0, 3, TIMEOUT_RESET);
    end

    // Sweep core_rst_n over a TIMEOUT write
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] written;
      written = 32'h0000_2000 + offset;
      fork
        ring_access(1'b1, 0, 3, written, value);
        begin
          @(posedge ring_clk);
          repeat (offset) @(posedge ring_clk);
          pulse_core_reset(RESET_NS);
        end
      join
      wait_ready(4000);
      ring_read(0, 3, value);
      if (value !== TIMEOUT_RESET && value !== written) begin
        fail($sformatf("TIMEOUT reads %08h after core_rst_n at ring cycle %0d of a write", value, offset));
      end else begin
        note($sformatf("%t: core_rst_n at ring cycle %0d of a TIMEOUT write leaves %08h", $realtime, offset, value));
      end
    end
    ring_write(0, 3, TIMEOUT_RESET);

    // Sweep pnl_rst_n2 over a PANEL_CTRL write
    for (int offset = 0; offset < 12; offset++) begin
      fork
        ring_access(1'b1, 3, 1, 32'h1, value);
        begin
          @(posedge ring_clk);
          repeat (offset) @(posedge ring_clk);
          panel_reset_request[2] = 1'b1;
        end
      join
      #(RESET_NS + 20.0);
      ring_expect(3, 0, PANEL_ID);
      ring_expect(3, 2, 32'h0);
    end

    // Keep register values through ring_rst_n
    ring_write(0, 3, 32'h0000_1234);
    ring_expect(0, 3, 32'h0000_1234);
    // Send the first byte at the third edge after the rise, the first edge
    // with the ring out of reset
    pulse_ring_reset(RESET_NS);
    @(posedge ring_clk);
    ring_expect(0, 3, 32'h0000_1234);
    ring_expect(0, 3, 32'h0000_1234);
    ring_expect(0, 1, 32'h1);
    ring_write(0, 3, TIMEOUT_RESET);

    // Reset registers with core_rst_n
    ring_write(0, 3, 32'h0000_4321);
    pulse_core_reset(RESET_NS);
    wait_ready(4000);
    ring_expect(0, 3, TIMEOUT_RESET);
    ring_expect(0, 2, 32'h1, 32'hF3);
  endtask

  task automatic test_counts();
    logic [31:0] expected [4];
    logic [7:0] frame_bytes [6];
    bit received;

    // Read the late and short counts of both occasions
    expected[0] = 32'h0000_0001;
    expected[1] = 32'h0000_0101;
    expected[2] = 32'h0000_0200;
    expected[3] = 32'h0000_0001;
    for (int node = 1; node <= 4; node++) ring_expect(node, 2, expected[node - 1]);
    ring_expect(3, 3, 32'h0, 32'h100);

    // Ignore a clear in a short frame
    frame_bytes[0] = 8'hB0;
    frame_bytes[1] = 8'h01;
    frame_bytes[2] = 8'h01;
    frame_bytes[3] = 8'h00;
    frame_bytes[4] = 8'h00;
    frame_bytes[5] = 8'h00;
    fork
      ring_send(frame_bytes, 3);
      ring_wait_frame(received);
    join
    repeat (6) @(posedge ring_clk);
    ring_expect(3, 2, expected[2]);

    // Clear one panel at a time
    for (int node = 1; node <= 4; node++) begin
      ring_write(node, 1, 32'h1);
      ring_expect(node, 1, 32'h0);
      for (int other = 1; other <= 4; other++) begin
        ring_expect(other, 2, (other <= node) ? 32'h0 : expected[other - 1]);
      end
    end
  endtask

  // Main sequence
  initial begin
    real period;
    int file_ok;

    panel_period_ns[0] = PANEL_PS * (1.0 - 40.0e-6) / 1000.0;
    panel_period_ns[1] = PANEL_PS * (1.0 + 25.0e-6) / 1000.0;
    panel_period_ns[2] = PANEL_PS * (1.0 - 10.0e-6) / 1000.0;
    panel_period_ns[3] = PANEL_PS * (1.0 + 50.0e-6) / 1000.0;
    panel_phase_ns[0] = 0.113;
    panel_phase_ns[1] = 0.377;
    panel_phase_ns[2] = 0.702;
    panel_phase_ns[3] = 0.911;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    void'($urandom(seed));

    // Run with every panel clock at its fastest
    if (test_name == "combfast") begin
      for (int p = 0; p < 4; p++) panel_period_ns[p] = PANEL_PS * (1.0 - 200.0e-6 - 20.0e-6 * p) / 1000.0;
    end
    if (test_name == "stalls") random_stalls = 1'b1;
    clocks_configured = 1'b1;

    $display("test %s seed %0d core period %0.6f ns", test_name, seed, core_period_ns);
    $readmemh({"tests/cases/", test_name, ".hex"}, case_words);

    // Reset every domain together from the start state
    #(RESET_NS);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_ready(4000);
    note($sformatf("%t: desc_tready high at cycle %0d", $realtime, core_cycle));

    if (test_name == "stalls") begin
      test_stalls();
    end else if (test_name == "ring") begin
      test_ring();
      run_case_file();
      test_counts();
    end else begin
      run_case_file();
    end

    // Read the counters
    core_cycles(50);
    if (test_name == "combfast" || test_name == "abandon") begin
      for (int node = 1; node <= 4; node++) ring_expect(node, 2, 32'h0, 32'hFFFF0000);
    end
    if (case_words[0][64] && measured_done >= 0) begin
      logic [31:0] value;

      // Either descriptor beat may count as its acceptance
      ring_read(0, 5, value);
      if (value[19:0] < measured_done - measured_last - 2 || value[19:0] > measured_done - measured_first + 2) begin
        fail($sformatf("LAST_CYCLES reads %0d, the bench counted %0d from the last descriptor beat",
                       value[19:0], measured_done - measured_last));
      end else begin
        note($sformatf("%t: LAST_CYCLES reads %0d", $realtime, value[19:0]));
      end
    end
    if (case_words[0][64]) begin
      // Count the error flags of alternate reports
      ring_expect(0, 4, case_words[0][63:32] + {16'(alternate_errors), 16'h0});
      ring_expect(0, 2, {24'h0, case_words[0][79:72]}, 32'hF1);
    end

    if (expected.size() > 0) fail($sformatf("%0d expected report beats never came", expected.size()));

    // Check that the arm sweep crossed the arm on every panel
    for (int p = 0; p < 4; p++) begin
      if (race_captures[p] + race_lates[p] > 0) begin
        note($sformatf("panel %0d: %0d late answers and %0d captures in the arm sweep", p, race_lates[p], race_captures[p]));
        if (race_captures[p] == 0 || race_lates[p] == 0) fail($sformatf("the arm sweep never crossed the arm on panel %0d", p));
      end
    end

    if (!stopping) begin
      stopping = 1'b1;
      if (largest_occasion > 0) begin
        $display("FIGURE occasion_cycles %0d", largest_occasion);
      end else begin
        $display("no occasion measured, because every occasion of this run overlaps another");
      end
      $display("%s", (error_count == 0) ? "BENCH PASS" : "BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1_000_000.0);
    if (!stopping) begin
      stopping = 1'b1;
      $display("watchdog: run %s stopped at %t", test_name, $realtime);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
