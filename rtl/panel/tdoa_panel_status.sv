// Panel counters and register copies

module tdoa_panel_status (
  input  logic        panel_clk,
  input  logic        panel_reset,
  input  logic        panel_side_reset,
  input  logic        late_event,
  input  logic        short_event,
  input  logic        drop_event,
  input  logic [7:0]  symbol_number,
  input  logic        armed,

  input  logic        ring_clk,
  input  logic        ring_side_reset,
  input  logic        panel_reset_ring,
  input  logic        clear_write,
  input  logic        clear_value,
  output logic [31:0] counts_copy,
  output logic [8:0]  symbol_copy
);

  logic [7:0]  late_count;
  logic [7:0]  short_count;
  logic [15:0] drop_count;
  logic        clear_valid;
  logic        clear_data;
  logic        clear;
  logic        copy_busy;
  logic        copy_valid;
  logic [40:0] copy_data;
  logic        copy_loaded;

  // Take PANEL_CTRL writes into the panel clock. Frames are at least seven
  // ring cycles apart, so the handshake is always free for the next write.
  /* verilator lint_off PINCONNECTEMPTY */
  tdoa_handshake #(
    .WIDTH (1)
  ) u_clear_handshake (
    .src_clk   (ring_clk),
    .src_reset (ring_side_reset),
    .src_send  (clear_write),
    .src_data  (clear_value),
    .src_busy  (),
    .dst_clk   (panel_clk),
    .dst_reset (panel_side_reset),
    .dst_valid (clear_valid),
    .dst_data  (clear_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign clear = clear_valid & clear_data;

  // Count events, saturating. A clear wins over an event in the same cycle.
  always_ff @(posedge panel_clk) begin
    if (panel_reset || clear) begin
      late_count  <= '0;
      short_count <= '0;
      drop_count  <= '0;
    end else begin
      if (late_event && late_count != 8'hff) begin
        late_count <= late_count + 8'd1;
      end
      if (short_event && short_count != 8'hff) begin
        short_count <= short_count + 8'd1;
      end
      if (drop_event && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // Send a fresh copy whenever the previous one has been taken
  tdoa_handshake #(
    .WIDTH (41)
  ) u_copy_handshake (
    .src_clk   (panel_clk),
    .src_reset (panel_side_reset),
    .src_send  (~copy_busy),
    .src_data  ({armed, symbol_number, drop_count, short_count, late_count}),
    .src_busy  (copy_busy),
    .dst_clk   (ring_clk),
    .dst_reset (ring_side_reset),
    .dst_valid (copy_valid),
    .dst_data  (copy_data)
  );

  // Read the copies as their reset values from a panel reset until the
  // first copy arrives. A ring reset alone keeps the last copy, because the
  // counters keep their values through it.
  always_ff @(posedge ring_clk) begin
    if (panel_reset_ring) begin
      copy_loaded <= 1'b0;
    end else if (copy_valid) begin
      copy_loaded <= 1'b1;
    end
  end

  assign counts_copy = copy_loaded ? copy_data[31:0] : '0;
  assign symbol_copy = copy_loaded ? copy_data[40:32] : '0;

endmodule
