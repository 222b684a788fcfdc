// Register ring node

module tdoa_panel_ring (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic [1:0]  panel_index,
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame,

  input  logic [31:0] counts_copy,
  input  logic [8:0]  symbol_copy,
  output logic        clear_write,
  output logic        clear_value
);

  localparam logic [31:0] IDENTIFIER = 32'h7D0A0200;

  logic [2:0]  position;
  logic [2:0]  node;
  logic        match;
  logic        addressed;
  logic        write;
  logic        control_selected;
  logic [31:0] value;
  logic [31:0] read_value;
  logic        written_bit;
  logic [7:0]  byte_out;
  logic        frame_out;

  assign node  = {1'b0, panel_index} + 3'd1;
  assign match = ring_rx_data[6:4] == node;

  // Count bytes of the frame, stopping at seven
  always_ff @(posedge ring_clk) begin
    if (reset || !ring_rx_frame) begin
      position <= '0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // Decode the header
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      addressed <= 1'b0;
      write     <= 1'b0;
    end else if (ring_rx_frame && position == 3'd0) begin
      addressed <= match;
      write     <= ring_rx_data[7];
    end
  end

  // Select the register as its number passes
  always_comb begin
    case (ring_rx_data)
      8'd0:    read_value = IDENTIFIER;
      8'd2:    read_value = counts_copy;
      8'd3:    read_value = {23'd0, symbol_copy};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rx_frame && position == 3'd1) begin
      control_selected <= ring_rx_data == 8'd1;
      value            <= read_value;
    end
    if (ring_rx_frame && position == 3'd2) begin
      written_bit <= ring_rx_data[0];
    end
  end

  // Mark the answer and replace the data of a read
  always_comb begin
    byte_out = ring_rx_data;
    if (position == 3'd0 && match) begin
      byte_out[3] = 1'b1;
    end
    if (addressed && !write && position >= 3'd2 && position <= 3'd5) begin
      byte_out = value[8 * 2'(position - 3'd2) +: 8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      frame_out <= 1'b0;
    end else begin
      frame_out <= ring_rx_frame;
    end
  end

  assign ring_tx_frame = frame_out & ~reset;

  always_ff @(posedge ring_clk) begin
    ring_tx_data <= byte_out;
  end

  // Apply a write when the frame ends after exactly six bytes
  assign clear_write = ~reset & ~ring_rx_frame & (position == 3'd6) & addressed & write & control_selected;
  assign clear_value = written_bit;

endmodule
