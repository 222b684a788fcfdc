// Panel partition testbench

module tdoa_panel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORD_WORDS = 516;
  localparam int CASE_DEPTH = 8192;
  localparam logic [31:0] MAGIC = 32'h7D0A9A4E;
  localparam logic [31:0] PANEL_ID = 32'h7D0A0200;
  localparam real PANEL_NS = 1.017252;
  localparam real RING_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int BUSY_LIMIT = 40;
  localparam int DRAIN_CYCLES = 120;
  localparam int FIFO_DEPTH = 8;

  // Inputs change 50 ps after the clock edge. Flops behind the clock gate see
  // their edge a delta later in the simulator and would otherwise take the
  // new value.
  localparam real DRIVE_NS = 0.05;

  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_COUNTS = 2;
  localparam int REG_SYMBOL = 3;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic pnl_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pnl_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period_ns = 0.941176;

  // Ports
  logic [127:0] axis_tdata = '0;
  logic axis_tvalid = 1'b0;
  logic axis_tready;
  logic axis_tlast = 1'b0;
  logic [7:0] axis_tuser = '0;
  logic [1:0] panel_index = 2'd0;
  logic region_en = 1'b1;
  logic cfg_we = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_commit = 1'b0;
  logic cfg_busy;
  logic rd_valid;
  logic [127:0] rd_data;
  logic [7:0] rd_index;
  logic [1:0] rd_tag;
  logic rd_last;
  logic rd_short;
  logic rd_late;
  logic rd_overflow;
  logic pnl_reset;
  logic [7:0] ring_rx_data = '0;
  logic ring_rx_frame = 1'b0;
  logic [7:0] ring_tx_data;
  logic ring_tx_frame;
  logic [4:0] scan_out;

  tdoa_panel dut (
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tlast  (axis_tlast),
    .axis_tuser  (axis_tuser),
    .pnl_clk     (pnl_clk),
    .pnl_rst_n   (pnl_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .panel_index (panel_index),
    .region_en   (region_en),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_commit  (cfg_commit),
    .cfg_busy    (cfg_busy),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_index    (rd_index),
    .rd_tag      (rd_tag),
    .rd_last     (rd_last),
    .rd_short    (rd_short),
    .rd_late     (rd_late),
    .rd_overflow (rd_overflow),
    .pnl_reset   (pnl_reset),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_frame (ring_tx_frame),
    .scan_en     (1'b0),
    .scan_in     (5'b0),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name = "capture";
  int unsigned seed = 1;
  int error_count = 0;
  bit stopping = 1'b0;
  bit checking = 1'b0;
  logic [127:0] case_words [CASE_DEPTH];
  int record_count = 0;

  task automatic note(input string message);
    if (!stopping) $display("%t: %s", $realtime, message);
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

  // Clocks
  initial begin
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns += core_period_ns / 2.0;
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real edge_ns;
    edge_ns = 0.37;
    #(0.37);
    forever begin
      edge_ns += PANEL_NS / 2.0;
      #(edge_ns - $realtime);
      pnl_clk = ~pnl_clk;
    end
  end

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

  // Case records
  function automatic logic [127:0] record_word(input int record, input int offset);
    return case_words[1 + record * RECORD_WORDS + offset];
  endfunction

  function automatic int record_symbol(input int record);
    return int'(record_word(record, 0)[7:0]);
  endfunction

  function automatic int record_start(input int record);
    return int'(record_word(record, 0)[17:8]);
  endfunction

  function automatic int record_comb(input int record);
    return int'(record_word(record, 0)[20:18]);
  endfunction

  function automatic logic [1:0] record_tag(input int record);
    return record_word(record, 0)[22:21];
  endfunction

  function automatic bit record_late(input int record);
    return record_word(record, 0)[23];
  endfunction

  function automatic bit record_short(input int record);
    return record_word(record, 0)[24];
  endfunction

  function automatic int record_kept(input int record);
    return int'(record_word(record, 0)[40:32]);
  endfunction

  function automatic int record_length(input int record);
    return int'(record_word(record, 0)[63:48]);
  endfunction

  function automatic int record_late_at(input int record);
    return int'(record_word(record, 0)[79:64]);
  endfunction

  function automatic int record_entries(input int record);
    if (record_late(record)) return 1;
    return record_kept(record) + int'(record_short(record));
  endfunction

  // Reset edge counts, per pin and clock
  int core_since = 0;
  int core_low_length = 0;
  bit core_pin_seen = 1'b0;
  int panel_core_since = 0;
  int panel_core_low_length = 0;
  bit panel_core_pin_seen = 1'b0;
  int panel_since = 0;
  int panel_low_length = 0;
  bit panel_pin_seen = 1'b0;
  int ring_since = 0;
  int ring_low_length = 0;
  bit ring_pin_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n == core_pin_seen) begin
      core_since <= core_since + 1;
    end else begin
      if (core_rst_n) core_low_length <= core_since;
      core_since <= 1;
    end
    core_pin_seen <= core_rst_n;
    if (pnl_rst_n == panel_core_pin_seen) begin
      panel_core_since <= panel_core_since + 1;
    end else begin
      if (pnl_rst_n) panel_core_low_length <= panel_core_since;
      panel_core_since <= 1;
    end
    panel_core_pin_seen <= pnl_rst_n;
  end

  always @(posedge pnl_clk) begin
    if (pnl_rst_n == panel_pin_seen) begin
      panel_since <= panel_since + 1;
    end else begin
      if (pnl_rst_n) panel_low_length <= panel_since;
      panel_since <= 1;
    end
    panel_pin_seen <= pnl_rst_n;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n == ring_pin_seen) begin
      ring_since <= ring_since + 1;
    end else begin
      if (ring_rst_n) ring_low_length <= ring_since;
      ring_since <= 1;
    end
    ring_pin_seen <= ring_rst_n;
  end

  // A domain is in reset for certain from the state after the third edge that
  // sees its pin low to the state after the first edge that sees it high,
  // and out of reset from the state after the third edge that sees it high.
  function automatic bit in_reset(input bit pin, input int since, input int low_length);
    if (!pin) return since >= 3;
    return since <= 1 && low_length >= 3;
  endfunction

  function automatic bit out_of_reset(input bit pin, input int since);
    return pin && since >= 3;
  endfunction

  // Check the stream port
  //
  // Outputs are sampled on the falling edge, half a cycle after they move.
  always @(negedge pnl_clk) begin
    if (checking) begin
      if (in_reset(panel_pin_seen, panel_since, panel_low_length) && axis_tready !== 1'b0) begin
        fail("axis_tready high while the panel domain is in reset");
      end
      if (out_of_reset(panel_pin_seen, panel_since) && axis_tready !== 1'b1) begin
        fail($sformatf("axis_tready %b with the panel domain out of reset for %0d edges", axis_tready, panel_since));
      end
    end
  end

  // Check pnl_reset
  //
  // The synchronized panel reset must move two or three core edges after the
  // pin, and is judged only while the core domain has been out of reset for
  // a while, because the interface guide does not give its value in a core
  // reset.
  always @(negedge core_clk) begin
    if (checking && core_pin_seen && core_since >= 8) begin
      if (!panel_core_pin_seen && panel_core_since >= 3 && pnl_reset !== 1'b1) begin
        fail($sformatf("pnl_reset %b %0d core edges after pnl_rst_n fell", pnl_reset, panel_core_since));
      end
      if (!panel_core_pin_seen && panel_core_since <= 1 && pnl_reset !== 1'b0) begin
        fail($sformatf("pnl_reset %b only %0d core edge after pnl_rst_n fell", pnl_reset, panel_core_since));
      end
      if (panel_core_pin_seen && panel_core_since >= 3 && pnl_reset !== 1'b0) begin
        fail($sformatf("pnl_reset %b %0d core edges after pnl_rst_n rose", pnl_reset, panel_core_since));
      end
      if (panel_core_pin_seen && panel_core_since <= 1 && panel_core_low_length >= 3 && pnl_reset !== 1'b1) begin
        fail($sformatf("pnl_reset %b only %0d core edge after pnl_rst_n rose", pnl_reset, panel_core_since));
      end
    end
  end

  // Read side monitor
  typedef struct packed {
    logic [127:0] data;
    logic [7:0] index;
    logic [1:0] tag;
    logic last;
    logic short_flag;
    logic late;
    logic overflow;
  } entry_t;

  entry_t received [$];
  int entries_total = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if (in_reset(core_pin_seen, core_since, core_low_length) || in_reset(panel_core_pin_seen, panel_core_since, panel_core_low_length)) begin
        if (rd_valid !== 1'b0) fail("rd_valid high while the read side is in reset");
      end else if (rd_valid === 1'b1) begin
        received.push_back('{rd_data, rd_index, rd_tag, rd_last, rd_short, rd_late, rd_overflow});
        entries_total++;
      end else if (rd_valid !== 1'b0) begin
        fail($sformatf("rd_valid is %b", rd_valid));
      end
    end
  end

  // Configuration port
  bit commit_open = 1'b0;

  always @(negedge core_clk) begin
    if (checking && !commit_open && out_of_reset(core_pin_seen, core_since) && out_of_reset(panel_core_pin_seen, panel_core_since)) begin
      if (cfg_busy !== 1'b0) fail($sformatf("cfg_busy %b with no commit outstanding", cfg_busy));
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_write(input int address, input logic [31:0] value);
    @(posedge core_clk);
    cfg_we <= #(DRIVE_NS) 1'b1;
    cfg_addr <= #(DRIVE_NS) 4'(address);
    cfg_wdata <= #(DRIVE_NS) value;
    @(posedge core_clk);
    cfg_we <= #(DRIVE_NS) 1'b0;
  endtask

  function automatic logic [31:0] control_word(input int record, input bit arm, input logic [1:0] tag);
    logic [31:0] word;
    word = '0;
    word[0] = arm;
    word[2:1] = tag;
    word[15:8] = 8'(record_symbol(record));
    word[25:16] = 10'(record_start(record));
    word[27:26] = 2'(record_comb(record) - 1);
    return word;
  endfunction

  task automatic write_terms(input int record);
    for (int term = 0; term < 3; term++) begin
      for (int chain = 0; chain < 4; chain++) begin
        cfg_write(4 * term + chain, record_word(record, 1 + term)[32 * chain +: 32]);
      end
    end
  endtask

  // Pulse cfg_commit, then wait for the panel domain to take the set
  task automatic commit(input int limit = BUSY_LIMIT);
    int cycles;
    @(posedge core_clk);
    cfg_commit <= #(DRIVE_NS) 1'b1;
    commit_open = 1'b1;
    @(posedge core_clk);
    cfg_commit <= #(DRIVE_NS) 1'b0;
    @(negedge core_clk);
    if (cfg_busy !== 1'b1) fail($sformatf("cfg_busy %b in the cycle after the commit", cfg_busy));
    cycles = 1;
    while (cfg_busy !== 1'b0 && cycles < limit) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cfg_busy !== 1'b0) fail($sformatf("cfg_busy still high %0d cycles after the commit", limit));
    commit_open = 1'b0;
  endtask

  task automatic arm(input int record, input bit full = 1'b1);
    if (full) write_terms(record);
    cfg_write(12, control_word(record, 1'b1, record_tag(record)));
    commit();
  endtask

  task automatic disarm();
    cfg_write(12, 32'h0);
    commit();
  endtask

  // Panel stream
  //
  // Symbols are queued and sent back to back. A beat holds until it is taken,
  // so a beat offered in reset goes in the first cycle that axis_tready is
  // high.
  typedef struct {
    int record;
    int symbol;
    int length;
  } symbol_t;

  symbol_t stream_queue [$];
  bit stream_gaps = 1'b0;
  int stream_limit = 65536;
  bit stream_active = 1'b0;
  symbol_t stream_current;
  int stream_beat = 0;
  int beats_taken = 0;
  int last_symbol_begun = 0;

  function automatic logic [127:0] filler(input int beat);
    logic [31:0] lane;
    lane = {~beat[15:0], beat[15:0]};
    return {4{lane}};
  endfunction

  function automatic logic [127:0] beat_data(input symbol_t item, input int beat);
    int offset;
    if (item.record < 0) return filler(beat);
    offset = beat - record_start(item.record);
    if (offset >= 0 && offset % record_comb(item.record) == 0 && offset / record_comb(item.record) < record_kept(item.record)) begin
      return record_word(item.record, 4 + offset / record_comb(item.record));
    end
    return filler(beat);
  endfunction

  always @(posedge pnl_clk) begin
    if (axis_tvalid && axis_tready === 1'b1) begin
      if (stream_beat == 0) last_symbol_begun <= stream_current.symbol;
      beats_taken <= beats_taken + 1;
      stream_beat = stream_beat + 1;
      if (stream_beat == stream_current.length) stream_active = 1'b0;
    end
    if (!stream_active && stream_queue.size() > 0) begin
      stream_current = stream_queue.pop_front();
      stream_beat = 0;
      stream_active = 1'b1;
    end
    if (!stream_active) begin
      axis_tvalid <= #(DRIVE_NS) 1'b0;
    end else if (axis_tvalid && axis_tready !== 1'b1) begin
      axis_tvalid <= #(DRIVE_NS) 1'b1;
    end else if (stream_beat >= stream_limit || (stream_gaps && $urandom_range(0, 3) == 0)) begin
      axis_tvalid <= #(DRIVE_NS) 1'b0;
    end else begin
      axis_tvalid <= #(DRIVE_NS) 1'b1;
      axis_tdata <= #(DRIVE_NS) beat_data(stream_current, stream_beat);
      axis_tlast <= #(DRIVE_NS) (stream_beat == stream_current.length - 1);
      axis_tuser <= #(DRIVE_NS) 8'(stream_current.symbol);
    end
  end

  task automatic send_symbol(input int record, input int symbol = -1, input int length = -1);
    symbol_t item;
    item.record = record;
    item.symbol = (symbol >= 0) ? symbol : record_symbol(record);
    item.length = (length >= 0) ? length : record_length(record);
    stream_queue.push_back(item);
  endtask

  // A short symbol of another number, so that the next arm is not late
  task automatic send_filler(input int symbol = 8'hE5, input int length = 3);
    send_symbol(-1, symbol, length);
  endtask

  task automatic wait_stream_idle();
    while (stream_queue.size() != 0 || stream_active) @(posedge pnl_clk);
    @(posedge pnl_clk);
  endtask

  // Wait until the stream has sent kept element k of the current record
  task automatic wait_kept(input int record, input int element);
    int beat;
    beat = record_start(record) + record_comb(record) * element;
    while (!(stream_active && stream_current.record == record && stream_beat > beat)) @(posedge pnl_clk);
  endtask

  // Wait until the symbol of a late record has passed its arm point
  task automatic wait_late(input int record);
    while (!(stream_active && stream_current.record == record && stream_beat > record_late_at(record))) @(posedge pnl_clk);
  endtask

  // Entry checks
  task automatic check_entry(input entry_t got, input int record, input int element, input logic [1:0] tag,
                             input bit overflow, input string where);
    entry_t want;
    want.tag = tag;
    want.overflow = overflow;
    want.late = 1'b0;
    want.short_flag = 1'b0;
    want.index = 8'(element);
    want.data = '0;
    want.last = 1'b0;
    if (record_late(record)) begin
      want.late = 1'b1;
      want.last = 1'b1;
    end else if (element >= record_kept(record)) begin
      want.short_flag = 1'b1;
      want.last = 1'b1;
    end else begin
      want.data = record_word(record, 260 + element);
      want.last = (element == 255);
    end
    if (got.tag !== want.tag || got.overflow !== want.overflow || got.late !== want.late
        || got.short_flag !== want.short_flag || got.last !== want.last) begin
      fail($sformatf("%s: entry %0d of symbol %0d has tag %0d last %b short %b late %b overflow %b, expected %0d %b %b %b %b",
                     where, element, record_symbol(record), got.tag, got.last, got.short_flag, got.late, got.overflow,
                     want.tag, want.last, want.short_flag, want.late, want.overflow));
    end else if (!want.late && !want.short_flag && (got.index !== want.index || got.data !== want.data)) begin
      fail($sformatf("%s: entry %0d of symbol %0d has index %0d data %032h, expected %032h",
                     where, element, record_symbol(record), got.index, got.data, want.data));
    end
  endtask

  // Compare what was received with a whole capture, then empty the queue
  task automatic expect_capture(input int record, input bit overflow_first = 1'b0, input string where = "capture");
    int count;
    count = record_entries(record);
    if (received.size() != count) begin
      fail($sformatf("%s: %0d entries for symbol %0d, expected %0d", where, received.size(), record_symbol(record), count));
    end
    for (int position = 0; position < received.size() && position < count; position++) begin
      check_entry(received[position], record, position, record_tag(record), overflow_first && position == 0, where);
    end
    note($sformatf("%s: symbol %0d start %0d comb %0d tag %0d gave %0d entries", where, record_symbol(record),
                   record_start(record), record_comb(record), record_tag(record), received.size()));
    received.delete();
  endtask

  // An arm that meets the first beat of its symbol answers late or captures
  task automatic expect_capture_or_late(input int record, input string where);
    if (received.size() == 1 && received[0].late === 1'b1) begin
      if (received[0].tag !== record_tag(record) || received[0].last !== 1'b1 || received[0].short_flag !== 1'b0
          || received[0].overflow !== 1'b0) begin
        fail($sformatf("%s: late entry has tag %0d last %b short %b overflow %b", where, received[0].tag,
                       received[0].last, received[0].short_flag, received[0].overflow));
      end
      note($sformatf("%s: late", where));
      received.delete();
      count_late();
    end else begin
      expect_capture(record, 1'b0, where);
      if (record_short(record)) count_short();
    end
  endtask

  // An interrupted capture leaves a run of its first elements and no end
  task automatic expect_prefix(input int record, input int at_least, input string where);
    int count;
    count = 0;
    while (received.size() > 0 && received[0].tag == record_tag(record) && count < 256) begin
      check_entry(received.pop_front(), record, count, record_tag(record), 1'b0, where);
      count++;
      if (count == 256) fail($sformatf("%s: the interrupted capture of symbol %0d ran to the end", where, record_symbol(record)));
    end
    if (count < at_least) begin
      fail($sformatf("%s: %0d entries of symbol %0d before the interruption, expected at least %0d", where, count,
                     record_symbol(record), at_least));
    end
    note($sformatf("%s: %0d entries of symbol %0d before the interruption", where, count, record_symbol(record)));
  endtask

  task automatic expect_nothing(input string where);
    if (received.size() != 0) begin
      fail($sformatf("%s: %0d unexpected entries, the first with index %0d tag %0d last %b short %b late %b", where,
                     received.size(), received[0].index, received[0].tag, received[0].last, received[0].short_flag,
                     received[0].late));
    end
    received.delete();
  endtask

  // Write another record's set without committing it
  task automatic write_uncommitted(input int record);
    write_terms(record);
    cfg_write(12, control_word(record, 1'b1, ~record_tag(record)));
  endtask

  // Arm, send the symbol and check the whole capture
  task automatic run_capture(input int record, input bit overflow_first = 1'b0, input string where = "capture");
    send_filler();
    wait_stream_idle();
    arm(record);
    send_symbol(record);
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_capture(record, overflow_first, where);
  endtask

  // Register ring
  //
  // The node delays the ring by one cycle. Every byte that leaves is
  // compared with the byte that entered one cycle before: the answer bit is
  // set in byte 0 of a frame to this node, and bytes 2 to 5 of a read to this
  // node carry the register, which is kept for ring_read.
  bit ring_checking = 1'b0;
  bit expect_frame = 1'b0;
  logic [7:0] expect_data = '0;
  logic [7:0] expect_mask = '0;
  int expect_position = -1;
  bit expect_read = 1'b0;
  int rx_position = -1;
  bit rx_addressed = 1'b0;
  bit rx_write = 1'b0;
  logic [7:0] tx_bytes [8];
  int tx_length = 0;
  int tx_frames = 0;
  int tx_last_length = 0;

  function automatic int own_node();
    return int'(panel_index) + 1;
  endfunction

  always @(negedge ring_clk) begin
    bit quiet;
    quiet = in_reset(ring_pin_seen, ring_since, ring_low_length);
    if (checking && quiet && ring_tx_frame !== 1'b0) fail("ring_tx_frame high while the ring domain is in reset");

    // Compare with the byte of the last cycle
    if (ring_checking && out_of_reset(ring_pin_seen, ring_since)) begin
      if (ring_tx_frame !== expect_frame) begin
        fail($sformatf("ring_tx_frame %b, expected %b one cycle after ring_rx_frame", ring_tx_frame, expect_frame));
      end else if (expect_frame && ((ring_tx_data ^ expect_data) & expect_mask) != 0) begin
        fail($sformatf("ring byte %0d left as %02h, expected %02h", expect_position, ring_tx_data, expect_data));
      end
    end
    if (ring_tx_frame === 1'b1) begin
      if (tx_length < 8) tx_bytes[tx_length] = ring_tx_data;
      tx_length++;
    end else if (tx_length > 0) begin
      tx_last_length = tx_length;
      tx_length = 0;
      tx_frames++;
    end

    // Work out the next byte
    rx_position = ring_rx_frame ? rx_position + 1 : -1;
    if (rx_position == 0) begin
      rx_addressed = (int'(ring_rx_data[6:4]) == own_node());
      rx_write = ring_rx_data[7];
    end
    expect_frame = ring_rx_frame;
    expect_data = ring_rx_data;
    expect_mask = 8'hFF;
    expect_position = rx_position;
    if (rx_position == 0 && rx_addressed) expect_data = ring_rx_data | 8'h08;
    if (rx_position >= 2 && rx_position <= 5 && rx_addressed && !rx_write) expect_mask = 8'h00;
  end

  task automatic ring_send(input logic [7:0] frame_bytes [8], input int length);
    @(posedge ring_clk);
    for (int index = 0; index < length; index++) begin
      ring_rx_frame <= #(DRIVE_NS) 1'b1;
      ring_rx_data <= #(DRIVE_NS) frame_bytes[index];
      @(posedge ring_clk);
    end
    ring_rx_frame <= #(DRIVE_NS) 1'b0;
    ring_rx_data <= #(DRIVE_NS) 8'h00;
  endtask

  task automatic ring_frame(input bit write, input int node, input int register, input logic [31:0] value,
                            input int length, output logic [31:0] returned);
    logic [7:0] frame_bytes [8];
    int frames;
    frame_bytes[0] = {write, 3'(node), 1'b0, 3'(node + register)};
    frame_bytes[1] = 8'(register);
    for (int index = 0; index < 4; index++) frame_bytes[2 + index] = value[8 * index +: 8];
    frame_bytes[6] = 8'h6C;
    frame_bytes[7] = 8'h93;
    frames = tx_frames;
    ring_send(frame_bytes, length);
    repeat (3) @(posedge ring_clk);
    if (tx_frames == frames) fail($sformatf("ring frame to node %0d register %0d did not come back", node, register));
    if (tx_last_length != length) fail($sformatf("ring frame of %0d bytes came back with %0d", length, tx_last_length));
    returned = {tx_bytes[5], tx_bytes[4], tx_bytes[3], tx_bytes[2]};
  endtask

  task automatic ring_read(input int register, output logic [31:0] value);
    ring_frame(1'b0, own_node(), register, 32'hA5C3_0F96, 6, value);
  endtask

  task automatic ring_write(input int register, input logic [31:0] value, input int length = 6);
    logic [31:0] unused;
    ring_frame(1'b1, own_node(), register, value, length, unused);
    repeat (9) @(posedge ring_clk);
  endtask

  task automatic ring_expect(input int register, input logic [31:0] expected, input logic [31:0] mask = '1,
                             input string where = "");
    logic [31:0] value;
    ring_read(register, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %0d reads %08h, expected %08h under mask %08h", where, register, value, expected, mask));
    end else begin
      note($sformatf("%s: register %0d reads %08h", where, register, value));
    end
  endtask

  // Counters
  int late_count = 0;
  int short_count = 0;
  int drop_count = 0;

  task automatic count_late(input int count = 1);
    late_count = (late_count + count > 255) ? 255 : late_count + count;
  endtask

  task automatic count_short(input int count = 1);
    short_count = (short_count + count > 255) ? 255 : short_count + count;
  endtask

  task automatic count_drops(input int count);
    drop_count = (drop_count + count > 65535) ? 65535 : drop_count + count;
  endtask

  task automatic clear_counts();
    late_count = 0;
    short_count = 0;
    drop_count = 0;
  endtask

  task automatic expect_counts(input string where);
    repeat (10) @(posedge ring_clk);
    ring_expect(REG_COUNTS, {16'(drop_count), 8'(short_count), 8'(late_count)}, '1, where);
  endtask

  task automatic expect_symbol(input bit armed, input string where);
    wait_stream_idle();
    repeat (10) @(posedge ring_clk);
    ring_expect(REG_SYMBOL, {23'h0, armed, 8'(last_symbol_begun)}, 32'h1FF, where);
  endtask

  // Resets
  task automatic pulse(input int which, input real hold_ns = RESET_NS);
    #(0.3);
    if (which == 0) pnl_rst_n = 1'b0;
    if (which == 1) core_rst_n = 1'b0;
    if (which == 2) ring_rst_n = 1'b0;
    if (which == 3) begin
      pnl_rst_n = 1'b0;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    #(hold_ns);
    pnl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Wait until every domain is out of reset for certain
  task automatic settle();
    while (!(out_of_reset(panel_pin_seen, panel_since) && out_of_reset(core_pin_seen, core_since)
             && out_of_reset(panel_core_pin_seen, panel_core_since) && out_of_reset(ring_pin_seen, ring_since))) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
  endtask

  function automatic string reset_name(input int which);
    return (which == 0) ? "pnl_rst_n" : (which == 1) ? "core_rst_n" : (which == 2) ? "ring_rst_n" : "every reset";
  endfunction

  task automatic wait_ring();
    while (!out_of_reset(ring_pin_seen, ring_since)) @(negedge ring_clk);
  endtask

  // Runs

  task automatic test_capture();
    ring_expect(REG_ID, PANEL_ID, '1, "ID");
    ring_expect(REG_SYMBOL, 32'h0, '1, "PANEL_SYMBOL after reset");
    for (int record = 0; record < record_count; record++) begin
      send_filler(8'hF0 + record);
      wait_stream_idle();
      arm(record);
      if (record < 2) expect_symbol(1'b1, "PANEL_SYMBOL armed");

      // Holding registers written without a commit must not reach the capture
      if (record == 1 || record == 3) write_uncommitted(record - 1);
      send_symbol(record);
      if (record == 1 || record == 3) begin
        wait_kept(record, 100);
        write_uncommitted(record + 1);
      end
      wait_stream_idle();
      core_cycles(DRAIN_CYCLES);
      expect_capture(record);
    end
    expect_symbol(1'b0, "PANEL_SYMBOL after the captures");
    expect_counts("PANEL_COUNTS after full captures");
  endtask

  task automatic test_late();
    // Late answers, counted each time
    send_symbol(0);
    wait_late(0);
    for (int repeat_count = 1; repeat_count <= 3; repeat_count++) begin
      arm(0, repeat_count == 1);
      core_cycles(60);
      expect_capture(0, 1'b0, "late arm");
      count_late();
      if (!stream_active) fail("the late symbol ended before the arms");
      expect_counts($sformatf("PANEL_COUNTS after %0d late answers", repeat_count));
    end
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_nothing("rest of the late symbol");

    // Short symbols
    run_capture(1, 1'b0, "short symbol");
    count_short();
    expect_counts("PANEL_COUNTS after a short capture");
    run_capture(2, 1'b0, "symbol ending before its start element");
    count_short();
    expect_counts("PANEL_COUNTS after two short captures");
    expect_symbol(1'b0, "PANEL_SYMBOL after a short capture");

    // Re-arm during a capture
    send_filler();
    wait_stream_idle();
    arm(3);
    send_symbol(3);
    wait_kept(3, 60);
    arm(4);
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_prefix(3, 50, "re-arm");
    expect_nothing("re-arm, after the old capture");
    expect_symbol(1'b1, "PANEL_SYMBOL re-armed");
    send_symbol(4);
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_capture(4, 1'b0, "capture after the re-arm");

    // Disarm during a capture
    send_filler();
    wait_stream_idle();
    arm(5);
    send_symbol(5);
    wait_kept(5, 60);
    disarm();
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_prefix(5, 50, "disarm");
    expect_nothing("disarm, after the cut capture");
    expect_symbol(1'b0, "PANEL_SYMBOL disarmed");
    send_filler();
    send_symbol(5);
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_nothing("symbol after the disarm");

    // Disarm before the symbol, then arm again
    send_filler();
    wait_stream_idle();
    arm(6);
    disarm();
    send_symbol(6);
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_nothing("symbol disarmed before it began");
    run_capture(6, 1'b0, "capture after a disarm");

    // Arm for one symbol, then another, before either begins
    send_filler();
    wait_stream_idle();
    arm(3);
    arm(1);
    send_symbol(3);
    send_symbol(1);
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_capture(1, 1'b0, "second of two arms");
    count_short();
    expect_counts("PANEL_COUNTS before the clear");

    // Move the first beat of the armed symbol across the arm
    for (int delay = 0; delay <= 16; delay++) begin
      int record;
      record = 7 + delay % 2;
      send_filler();
      wait_stream_idle();
      write_terms(record);
      cfg_write(12, control_word(record, 1'b1, record_tag(record)));
      fork
        commit();
        begin
          @(posedge core_clk);
          repeat (delay) @(posedge pnl_clk);
          send_symbol(record);
        end
      join
      wait_stream_idle();
      core_cycles(DRAIN_CYCLES);
      expect_capture_or_late(record, $sformatf("first beat %0d panel cycles after the commit", delay));
    end
    expect_counts("PANEL_COUNTS before the clear");

    // Clear the counts
    ring_write(REG_CTRL, 32'h0000_0001);
    clear_counts();
    expect_counts("PANEL_COUNTS after PANEL_CTRL.clear");
    ring_expect(REG_CTRL, 32'h0, '1, "PANEL_CTRL");
  endtask

  task automatic test_overflow();
    int count;

    // Region closed for the whole capture
    send_filler();
    wait_stream_idle();
    arm(0);
    region_en <= #(DRIVE_NS) 1'b0;
    core_cycles(4);
    send_symbol(0);
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_nothing("region closed");
    region_en <= #(DRIVE_NS) 1'b1;
    core_cycles(40);
    if (received.size() != FIFO_DEPTH) fail($sformatf("%0d entries after the region opened, expected %0d", received.size(), FIFO_DEPTH));
    for (int position = 0; position < received.size(); position++) begin
      check_entry(received[position], 0, position, record_tag(0), 1'b0, "held entries");
    end
    received.delete();
    count_drops(record_kept(0) - FIFO_DEPTH);
    expect_counts("PANEL_COUNTS after a closed capture");

    // Region opened in the middle of a capture
    send_filler();
    wait_stream_idle();
    arm(1);
    region_en <= #(DRIVE_NS) 1'b0;
    core_cycles(4);
    send_symbol(1);
    wait_kept(1, 100);
    region_en <= #(DRIVE_NS) 1'b1;
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    count = received.size();
    note($sformatf("%0d entries of symbol %0d with the region opened at element 100", count, record_symbol(1)));
    if (count < FIFO_DEPTH + 100 || count >= 256) fail($sformatf("%0d entries from a capture with drops", count));
    for (int position = 0; position < FIFO_DEPTH && position < count; position++) begin
      check_entry(received[position], 1, position, record_tag(1), position == 0, "entries before the drops");
    end
    for (int position = FIFO_DEPTH; position < count; position++) begin
      check_entry(received[position], 1, 256 - count + position, record_tag(1), position == FIFO_DEPTH,
                  "entries after the drops");
    end
    received.delete();
    count_drops(256 - count);
    expect_counts("PANEL_COUNTS after a capture with drops");

    // The next capture is clean
    run_capture(2, 1'b0, "capture after the drops");
    expect_counts("PANEL_COUNTS at the end");
  endtask

  task automatic test_saturate();
    int count;

    // Late answers
    send_symbol(1, -1, 12000);
    wait_late(1);
    write_terms(1);
    for (int repeat_count = 0; repeat_count < 258; repeat_count++) begin
      arm(1, 1'b0);
      count_late();
      for (int cycles = 0; cycles < 100 && received.size() <= repeat_count; cycles++) @(posedge core_clk);
    end
    core_cycles(60);
    if (!stream_active) fail("the late symbol ended before the arms");
    count = received.size();
    for (int position = 0; position < count; position++) check_entry(received[position], 1, 0, record_tag(1), 1'b0, "late");
    if (count != 258) fail($sformatf("%0d late answers, expected 258", count));
    received.delete();
    expect_counts("PANEL_COUNTS with late answers saturated");
    wait_stream_idle();

    // Short captures
    write_terms(0);
    for (int repeat_count = 0; repeat_count < 257; repeat_count++) begin
      send_filler(8'hE5, 1);
      wait_stream_idle();
      arm(0, 1'b0);
      send_symbol(0);
      wait_stream_idle();
      core_cycles(45);
      expect_capture(0, 1'b0, "one-beat symbol");
      count_short();
      if (repeat_count == 1) expect_counts("PANEL_COUNTS after two short captures");
    end
    expect_counts("PANEL_COUNTS with short captures saturated");

    // Dropped elements, 248 for each capture
    write_terms(2);
    for (int repeat_count = 0; repeat_count < 266; repeat_count++) begin
      send_filler(8'hE5, 1);
      wait_stream_idle();
      arm(2, 1'b0);
      region_en <= #(DRIVE_NS) 1'b0;
      core_cycles(4);
      send_symbol(2);
      wait_stream_idle();
      core_cycles(20);
      region_en <= #(DRIVE_NS) 1'b1;
      core_cycles(30);
      if (received.size() != FIFO_DEPTH) fail($sformatf("%0d entries after the region opened, expected %0d", received.size(), FIFO_DEPTH));
      for (int position = 0; position < received.size(); position++) begin
        check_entry(received[position], 2, position, record_tag(2), repeat_count > 0 && position == 0, "held entries");
      end
      received.delete();
      count_drops(record_kept(2) - FIFO_DEPTH);
      if (repeat_count == 263 || repeat_count == 264) expect_counts("PANEL_COUNTS near the drop limit");
    end
    expect_counts("PANEL_COUNTS saturated");

    // Clear, then a clean capture whose first entry reports the drops
    ring_write(REG_CTRL, 32'h0000_0001);
    clear_counts();
    expect_counts("PANEL_COUNTS after the clear");
    run_capture(3, 1'b1, "capture after the drops");
  endtask

  // Assert one reset in the middle of a capture, then capture again
  task automatic reset_mid_capture(input int which);
    string where;
    int cut;
    where = $sformatf("%s mid-capture", reset_name(which));
    run_capture(1, 1'b0, {where, ", short capture before"});
    count_short();
    send_filler();
    wait_stream_idle();
    arm(0);
    send_symbol(0);
    wait_kept(0, 100);
    fork
      pulse(which);
      begin
        repeat (4) @(posedge core_clk);
        cut = received.size();
      end
    join
    settle();
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    if (which == 2) begin
      expect_capture(0, 1'b0, where);
    end else begin
      // Nothing of the cut capture may leave after the reset
      if (received.size() != cut) begin
        fail($sformatf("%s: %0d entries after the read side was reset", where, received.size() - cut));
      end
      expect_prefix(0, 90, where);
      expect_nothing(where);
    end

    // The armed state and counts follow the reset
    if (which == 0 || which == 3) clear_counts();
    expect_counts({where, ", PANEL_COUNTS"});
    if (which != 2) begin
      expect_symbol(1'b0, {where, ", PANEL_SYMBOL"});
      send_filler(8'hE4);
      send_symbol(0);
      wait_stream_idle();
      core_cycles(DRAIN_CYCLES);
      expect_nothing({where, ", symbol sent again"});
    end
    run_capture(3, 1'b0, {where, ", next capture"});
  endtask

  // Move one reset across one commit
  //
  // Asserted: the pin falls offset core edges after the commit is driven.
  // A commit before or during the reset must leave the panel disarmed.
  // Released: the commit is driven offset edges after the pin rises. The
  // domain leaves reset two or three edges after the rise, so a commit taken
  // on the second edge or earlier is lost, one on the third may arm, and one
  // on the fourth or later must arm.
  task automatic commit_with_reset(input int which, input int record, input int offset, input bit at_release);
    string where;
    int base;
    where = $sformatf("%s %s at commit offset %0d", reset_name(which), at_release ? "released" : "asserted", offset);
    send_filler(8'hE3);
    wait_stream_idle();
    write_terms(record);
    cfg_write(12, control_word(record, 1'b1, record_tag(record)));

    // Run the commit and the reset on one count of core edges
    base = at_release ? 110 : 8;
    fork
      begin
        if (at_release) begin
          #(0.3);
          if (which == 0) pnl_rst_n = 1'b0;
          else core_rst_n = 1'b0;
          repeat (base) @(posedge core_clk);
          #(0.3);
        end else begin
          repeat (base + offset) @(posedge core_clk);
          #(0.3);
          if (which == 0) pnl_rst_n = 1'b0;
          else core_rst_n = 1'b0;
          #(RESET_NS);
        end
        if (which == 0) pnl_rst_n = 1'b1;
        else core_rst_n = 1'b1;
      end
      begin
        repeat (at_release ? base + offset : base) @(posedge core_clk);
        cfg_commit <= #(DRIVE_NS) 1'b1;
        commit_open = 1'b1;
        @(posedge core_clk);
        cfg_commit <= #(DRIVE_NS) 1'b0;
      end
    join
    settle();
    for (int cycles = 0; cycles < BUSY_LIMIT && cfg_busy !== 1'b0; cycles++) @(negedge core_clk);
    if (cfg_busy !== 1'b0) fail($sformatf("%s: cfg_busy stays high", where));
    commit_open = 1'b0;
    if (which == 0) clear_counts();

    // Armed or not, judged by the symbol
    send_symbol(record);
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    if (received.size() == 0) begin
      if (at_release && offset >= 3) fail($sformatf("%s: a commit after the reset armed nothing", where));
      note($sformatf("%s: not armed", where));
    end else begin
      if (!at_release || offset <= 1) fail($sformatf("%s: a commit before the reset ended armed the panel", where));
      expect_capture(record, 1'b0, where);
      count_short();
    end
    received.delete();
  endtask

  task automatic test_resets();
    // Capture straight after the power-up reset
    run_capture(3, 1'b0, "first capture");

    // Each reset alone, then all together, in the middle of a capture
    for (int which = 0; which < 4; which++) reset_mid_capture(which);

    // A beat offered in the panel reset begins a symbol when the reset ends
    send_filler(8'h5A, 2);
    wait_stream_idle();
    fork
      pulse(0);
      begin
        @(posedge pnl_clk);
        send_filler(8'h77, 1);
      end
    join
    settle();
    wait_stream_idle();
    clear_counts();
    expect_symbol(1'b0, "beat offered in pnl_rst_n");

    // A symbol whose first beat came right after the reset is under way
    stream_limit = 1;
    fork
      pulse(0);
      begin
        @(posedge pnl_clk);
        send_symbol(6);
      end
    join
    settle();
    while (beats_taken == 0 || stream_beat == 0) @(posedge pnl_clk);
    core_cycles(10);
    arm(6);
    core_cycles(60);
    expect_capture(6, 1'b0, "arm after the first beat of a symbol");
    count_late();
    stream_limit = 65536;
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_nothing("rest of the late symbol");

    // Symbol 0 armed before any beat after a reset is not late
    pulse(0);
    settle();
    clear_counts();
    arm(5);
    send_symbol(5);
    wait_stream_idle();
    core_cycles(DRAIN_CYCLES);
    expect_capture(5, 1'b0, "symbol 0 armed straight after pnl_rst_n");

    // Registers read their reset values during a long panel reset
    run_capture(1, 1'b0, "short capture before a long pnl_rst_n");
    count_short();
    expect_counts("PANEL_COUNTS before a long pnl_rst_n");
    fork
      pulse(0, 400.0);
      begin
        repeat (12) @(posedge ring_clk);
        ring_expect(REG_COUNTS, 32'h0, '1, "PANEL_COUNTS in pnl_rst_n");
        ring_expect(REG_SYMBOL, 32'h0, 32'h1FF, "PANEL_SYMBOL in pnl_rst_n");
      end
    join
    settle();
    clear_counts();
    expect_counts("PANEL_COUNTS after a long pnl_rst_n");

    // Counts survive a ring reset, and the ring answers right after it
    run_capture(1, 1'b0, "short capture before ring_rst_n");
    count_short();
    @(posedge ring_clk);
    pulse(2);
    wait_ring();
    ring_expect(REG_COUNTS, {16'(drop_count), 8'(short_count), 8'(late_count)}, '1, "first read after ring_rst_n");

    // Every offset of a reset across one commit
    for (int which = 0; which < 2; which++) begin
      for (int offset = -4; offset <= 16; offset++) begin
        commit_with_reset(which, 1 + ((offset + 4) % 2), offset, 1'b0);
      end
      for (int offset = -3; offset <= 6; offset++) begin
        commit_with_reset(which, 1 + ((offset + 3) % 2), offset, 1'b1);
      end
    end
    expect_counts("PANEL_COUNTS after the commit sweep");
    run_capture(4, 1'b0, "capture after the sweep");
  endtask

  task automatic test_ring();
    logic [31:0] value;

    // Registers of this node
    ring_expect(REG_ID, PANEL_ID, '1, "ID");
    ring_expect(REG_CTRL, 32'h0, '1, "PANEL_CTRL");
    ring_expect(REG_COUNTS, 32'h0, '1, "PANEL_COUNTS");
    ring_expect(REG_SYMBOL, 32'h0, '1, "PANEL_SYMBOL");
    ring_expect(4, 32'h0, '1, "register 4");
    ring_expect(200, 32'h0, '1, "register 200");
    ring_write(REG_ID, 32'h1234_5678);
    ring_expect(REG_ID, PANEL_ID, '1, "ID after a write");

    // Frames to every other node pass unchanged
    for (int node = 0; node < 8; node++) begin
      if (node != own_node()) begin
        ring_frame(1'b0, node, REG_ID, 32'h0102_0304 * node, 6, value);
        if (value !== 32'h0102_0304 * node) fail($sformatf("read to node %0d came back with %08h", node, value));
        ring_frame(1'b1, node, REG_CTRL, 32'h1, 6, value);
      end
    end

    // Give every counter a value
    send_symbol(0);
    wait_late(0);
    arm(0);
    core_cycles(60);
    expect_capture(0, 1'b0, "late arm");
    count_late();
    wait_stream_idle();
    run_capture(1, 1'b0, "short capture");
    count_short();
    send_filler();
    wait_stream_idle();
    arm(2);
    region_en <= #(DRIVE_NS) 1'b0;
    core_cycles(4);
    send_symbol(2);
    wait_stream_idle();
    core_cycles(20);
    region_en <= #(DRIVE_NS) 1'b1;
    core_cycles(40);
    received.delete();
    count_drops(record_kept(2) - FIFO_DEPTH);
    expect_counts("PANEL_COUNTS with three counts");

    // Writes that must not clear
    for (int node = 0; node < 8; node++) begin
      if (node != own_node()) ring_frame(1'b1, node, REG_CTRL, 32'hFFFF_FFFF, 6, value);
    end
    ring_write(REG_ID, 32'hFFFF_FFFF);
    ring_write(REG_COUNTS, 32'hFFFF_FFFF);
    ring_write(REG_SYMBOL, 32'hFFFF_FFFF);
    ring_write(5, 32'hFFFF_FFFF);
    ring_write(9, 32'h0000_0001);
    ring_write(REG_CTRL, 32'hFFFF_FFFE);
    for (int length = 2; length <= 8; length++) begin
      if (length != 6) ring_write(REG_CTRL, 32'h0000_0001, length);
    end
    expect_counts("PANEL_COUNTS after writes that do not clear");

    // Reads of other lengths
    ring_frame(1'b0, own_node(), REG_COUNTS, 32'h0, 4, value);
    if (value[15:0] !== {8'(short_count), 8'(late_count)}) fail($sformatf("four-byte read of PANEL_COUNTS gave %04h", value[15:0]));
    ring_frame(1'b0, own_node(), REG_COUNTS, 32'h0, 8, value);
    if (value !== {16'(drop_count), 8'(short_count), 8'(late_count)}) fail($sformatf("eight-byte read of PANEL_COUNTS gave %08h", value));

    // Counts survive a ring reset
    @(posedge ring_clk);
    pulse(2);
    wait_ring();
    ring_expect(REG_COUNTS, {16'(drop_count), 8'(short_count), 8'(late_count)}, '1, "first read after ring_rst_n");

    // ring_rst_n at each byte of a clear
    for (int offset = 0; offset < 8; offset++) begin
      logic [7:0] frame_bytes [8];
      frame_bytes[0] = {1'b1, 3'(own_node()), 4'b0};
      frame_bytes[1] = 8'(REG_CTRL);
      frame_bytes[2] = 8'h01;
      for (int index = 3; index < 8; index++) frame_bytes[index] = 8'h00;
      fork
        ring_send(frame_bytes, 6);
        begin
          repeat (offset + 1) @(posedge ring_clk);
          #(1.0);
          pulse(2);
        end
      join
      wait_ring();
      repeat (10) @(posedge ring_clk);
      ring_read(REG_COUNTS, value);
      if (value !== 32'h0 && value !== {16'(drop_count), 8'(short_count), 8'(late_count)}) begin
        fail($sformatf("ring_rst_n at byte %0d of a clear leaves PANEL_COUNTS at %08h", offset, value));
      end
      note($sformatf("ring_rst_n at byte %0d of a clear leaves PANEL_COUNTS at %08h", offset, value));
      if (value == 32'h0) clear_counts();
    end

    // pnl_rst_n at each byte of a clear, then a count that must stay
    for (int offset = 0; offset < 8; offset++) begin
      logic [7:0] frame_bytes [8];
      frame_bytes[0] = {1'b1, 3'(own_node()), 4'b0};
      frame_bytes[1] = 8'(REG_CTRL);
      frame_bytes[2] = 8'h01;
      for (int index = 3; index < 8; index++) frame_bytes[index] = 8'h00;
      run_capture(1, offset == 0, "short capture before pnl_rst_n");
      fork
        ring_send(frame_bytes, 6);
        begin
          repeat (offset + 1) @(posedge ring_clk);
          pulse(0);
        end
      join
      settle();
      clear_counts();
      expect_counts($sformatf("PANEL_COUNTS after pnl_rst_n at byte %0d of a clear", offset));
      run_capture(1, 1'b0, "short capture after pnl_rst_n");
      count_short();
      repeat (20) @(posedge ring_clk);
      expect_counts($sformatf("PANEL_COUNTS after pnl_rst_n at byte %0d of a clear and a capture", offset));
    end

    // Clear between counted captures
    ring_write(REG_CTRL, 32'h0000_0001);
    clear_counts();
    expect_counts("PANEL_COUNTS after PANEL_CTRL.clear");
    ring_expect(REG_CTRL, 32'h0, '1, "PANEL_CTRL after the clear");
    run_capture(1, 1'b0, "short capture after the clear");
    count_short();
    expect_counts("PANEL_COUNTS counting again");
  endtask

  // Main
  initial begin
    real period;
    int panel;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    panel = 0;
    void'($value$plusargs("panel=%d", panel));
    panel_index = 2'(panel);
    stream_gaps = $test$plusargs("gaps");
    void'($urandom(seed));
    $display("test %s seed %0d panel %0d core period %0.6f ns", test_name, seed, panel, core_period_ns);

    $readmemh({"tests/cases/panel_", test_name, ".hex"}, case_words);
    if (case_words[0][31:0] !== MAGIC) begin
      fail($sformatf("tests/cases/panel_%s.hex is missing or has no header", test_name));
    end
    record_count = int'(case_words[0][47:32]);

    // Reset every domain together from the start state
    #(RESET_NS);
    pnl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    settle();
    ring_checking = 1'b1;

    if (test_name == "capture") test_capture();
    else if (test_name == "late") test_late();
    else if (test_name == "overflow") test_overflow();
    else if (test_name == "saturate") test_saturate();
    else if (test_name == "resets") test_resets();
    else if (test_name == "ring") test_ring();
    else fail($sformatf("no run named %s", test_name));

    core_cycles(50);
    expect_nothing("end of run");
    if (!stopping) begin
      stopping = 1'b1;
      $display("%0d entries checked", entries_total);
      $display("%s", (error_count == 0) ? "BENCH PASS" : "BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000.0);
    if (!stopping) begin
      stopping = 1'b1;
      $display("watchdog: run %s stopped at %t", test_name, $realtime);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
