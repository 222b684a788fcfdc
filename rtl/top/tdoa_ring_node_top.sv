// Top register ring node

module tdoa_ring_node_top (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,

  input  logic [7:0]  rx_data,
  input  logic        rx_frame,
  output logic [7:0]  node_data,
  output logic        node_frame,

  input  logic [7:0]  tail_data,
  input  logic        tail_frame,
  output logic [7:0]  tx_data,
  output logic        tx_frame,

  output logic        write_send,
  output logic [20:0] write_word,
  input  logic        write_busy,

  input  logic        copy_valid,
  input  logic [80:0] copy_data
);

  localparam logic [31:0] IDENTIFIER = 32'h7D0A0100;

  logic [2:0]  position;
  logic        addressed;
  logic        writing;
  logic [7:0]  register_number;
  logic [31:0] read_value;
  logic [19:0] write_value;
  logic        copy_present;
  logic [31:0] selected;
  logic        control;
  logic [19:0] timeout;
  logic [7:0]  status;
  logic [31:0] occasions;
  logic [19:0] last_cycles;
  logic [7:0]  byte_out;

  // Show reset values from a core reset until a copy has arrived
  // A ring reset alone keeps the last copy, because the core-domain
  // registers keep their values through it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      copy_present <= 1'b0;
    end else if (copy_valid) begin
      copy_present <= 1'b1;
    end
  end

  always_comb begin
    if (copy_present) begin
      {last_cycles, occasions, timeout, status, control} = copy_data;
    end else begin
      {last_cycles, occasions, timeout, status, control} = {20'd0, 32'd0, 20'h10000, 8'd0, 1'b1};
    end
  end

  // Select the register to read
  always_comb begin
    case (rx_data)
      8'd0:    selected = IDENTIFIER;
      8'd1:    selected = {31'd0, control};
      8'd2:    selected = {24'd0, status};
      8'd3:    selected = {12'd0, timeout};
      8'd4:    selected = occasions;
      8'd5:    selected = {12'd0, last_cycles};
      default: selected = 32'd0;
    endcase
  end

  // Follow the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 3'd0;
    end else if (!rx_frame) begin
      position <= 3'd0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      addressed <= 1'b0;
      writing   <= 1'b0;
    end else if (rx_frame && position == 3'd0) begin
      addressed <= rx_data[6:4] == 3'd0;
      writing   <= rx_data[7];
    end
  end

  always_ff @(posedge clk) begin
    if (rx_frame && position == 3'd1) begin
      register_number <= rx_data;
      read_value      <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_frame && position == 3'd2) begin
      write_value[7:0] <= rx_data;
    end
    if (rx_frame && position == 3'd3) begin
      write_value[15:8] <= rx_data;
    end
    if (rx_frame && position == 3'd4) begin
      write_value[19:16] <= rx_data[3:0];
    end
  end

  // Answer or pass each byte
  always_comb begin
    byte_out = rx_data;
    if (rx_frame && position == 3'd0 && rx_data[6:4] == 3'd0) begin
      byte_out[3] = 1'b1;
    end else if (rx_frame && addressed && !writing) begin
      case (position)
        3'd2:    byte_out = read_value[7:0];
        3'd3:    byte_out = read_value[15:8];
        3'd4:    byte_out = read_value[23:16];
        3'd5:    byte_out = read_value[31:24];
        default: byte_out = rx_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      node_frame <= 1'b0;
    end else begin
      node_frame <= rx_frame;
    end
  end

  always_ff @(posedge clk) begin
    node_data <= byte_out;
  end

  // Commit a write once the frame has ended after exactly six bytes
  assign write_send = !rx_frame && position == 3'd6 && addressed && writing
                   && (register_number == 8'd1 || register_number == 8'd3)
                   && !write_busy;
  assign write_word = {register_number == 8'd3, write_value[19:0]};

  // Last register of the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_frame <= 1'b0;
    end else begin
      tx_frame <= tail_frame;
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= tail_data;
  end

endmodule
