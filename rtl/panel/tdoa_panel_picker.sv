// Element picker

module tdoa_panel_picker (
  input  logic         clk,
  input  logic         panel_reset,
  input  logic         reset,

  input  logic [127:0] axis_tdata,
  input  logic         axis_tvalid,
  output logic         axis_tready,
  input  logic         axis_tlast,
  input  logic [7:0]   axis_tuser,

  input  logic         config_valid,
  input  logic         config_arm,
  input  logic [1:0]   config_tag,
  input  logic [7:0]   config_symbol,
  input  logic [9:0]   config_start,
  input  logic [1:0]   config_comb_minus1,

  output logic         keep,
  output logic         entry_valid,
  output logic [127:0] entry_data,
  output logic [7:0]   entry_index,
  output logic [1:0]   entry_tag,
  output logic         entry_last,
  output logic         entry_short,
  output logic         entry_late,

  output logic [7:0]   symbol_number,
  output logic         armed,
  output logic         late_event,
  output logic         short_event
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CAPTURE
  } state_t;

  state_t       state;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [7:0]   beat_user;
  logic         symbol_first;
  logic         symbol_seen;

  logic [7:0]   armed_symbol;
  logic [9:0]   start;
  logic [1:0]   comb_minus1;
  logic [1:0]   tag;
  logic [9:0]   distance;
  logic [7:0]   index;
  logic         short_pending;
  logic         late_pending;

  logic         first_beat;
  logic [7:0]   current_symbol;
  logic         current_seen;
  logic         late_now;
  logic         starting;
  logic         counting;
  logic [9:0]   distance_now;
  logic [7:0]   index_now;
  logic         ending_full;
  logic         ending_short;

  // Register the stream
  assign axis_tready = ~panel_reset;

  always_ff @(posedge clk) begin
    if (panel_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= axis_tdata;
    beat_last <= axis_tlast;
    beat_user <= axis_tuser;
  end

  // Track symbols
  assign first_beat = beat_valid & symbol_first;

  always_ff @(posedge clk) begin
    if (panel_reset) begin
      symbol_first  <= 1'b1;
      symbol_seen   <= 1'b0;
      symbol_number <= '0;
    end else if (beat_valid) begin
      symbol_first <= beat_last;
      if (symbol_first) begin
        symbol_seen   <= 1'b1;
        symbol_number <= beat_user;
      end
    end
  end

  // A beat in the cycle that the configuration arrives still counts as
  // before the arm, so a first beat of the armed symbol then answers late.
  assign current_symbol = first_beat ? beat_user : symbol_number;
  assign current_seen   = symbol_seen | first_beat;
  assign late_now       = current_seen & (current_symbol == config_symbol);

  // Count elements of the armed symbol
  assign starting     = (state == WAIT) & first_beat & (beat_user == armed_symbol) & ~config_valid;
  assign counting     = starting | ((state == CAPTURE) & beat_valid & ~config_valid);
  assign distance_now = starting ? start : distance;
  assign index_now    = starting ? 8'd0 : index;
  assign keep         = counting & (distance_now == 10'd0);
  assign ending_full  = keep & (index_now == 8'd255);
  assign ending_short = counting & beat_last & ~ending_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (config_valid) begin
      state <= (config_arm & ~late_now) ? WAIT : IDLE;
    end else if (ending_full | ending_short) begin
      state <= IDLE;
    end else if (starting) begin
      state <= CAPTURE;
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      armed_symbol <= config_symbol;
      start        <= config_start;
      comb_minus1  <= config_comb_minus1;
      tag          <= config_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (counting) begin
      distance <= keep ? 10'(comb_minus1) : distance_now - 10'd1;
      index    <= index_now + 8'(keep);
    end
  end

  // Hold the short and late answers for one cycle. Neither can meet a kept
  // element there, because both leave the picker idle.
  always_ff @(posedge clk) begin
    if (reset) begin
      short_pending <= 1'b0;
      late_pending  <= 1'b0;
    end else begin
      short_pending <= ending_short;
      late_pending  <= config_valid & config_arm & late_now;
    end
  end

  // Form the entry
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= keep | short_pending | late_pending;
    end
  end

  always_ff @(posedge clk) begin
    entry_data  <= beat_data;
    entry_tag   <= tag;
    entry_last  <= ending_full | short_pending | late_pending;
    entry_short <= short_pending;
    entry_late  <= late_pending;
    if (late_pending) begin
      entry_index <= 8'd0;
    end else if (keep) begin
      entry_index <= index_now;
    end else begin
      entry_index <= index;
    end
  end

  // Report status
  assign armed       = state != IDLE;
  assign late_event  = late_pending;
  assign short_event = short_pending;

endmodule
