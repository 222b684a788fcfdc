// Asynchronous entry FIFO

module tdoa_panel_fifo #(
  parameter int WIDTH = 141
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_drop,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_overflow
);

  localparam int DEPTH = 8;

  logic [WIDTH:0] storage [DEPTH];

  logic [3:0]     write_binary;
  logic [3:0]     write_gray;
  logic [3:0]     write_next;
  logic [3:0]     read_gray_synced;
  logic           full;
  logic           push;
  logic           overflow_pending;

  logic [3:0]     read_binary;
  logic [3:0]     read_gray;
  logic [3:0]     read_next;
  logic [3:0]     write_gray_synced;
  logic           empty;
  logic           pop;
  logic           output_valid;

  // Synchronize the Gray pointers
  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    tdoa_sync u_read_pointer_sync (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_synced[i])
    );

    tdoa_sync u_write_pointer_sync (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_synced[i])
    );
  end

  // Push or drop on the write side
  assign full       = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push       = write_valid & ~full & ~write_reset;
  assign write_drop = write_valid & full & ~write_reset;
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary     <= '0;
      write_gray       <= '0;
      overflow_pending <= 1'b0;
    end else if (push) begin
      write_binary     <= write_next;
      write_gray       <= write_next ^ (write_next >> 1);
      overflow_pending <= 1'b0;
    end else if (write_drop) begin
      overflow_pending <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[2:0]] <= {overflow_pending, write_data};
    end
  end

  // Pop into the output register whenever an entry is waiting. The register
  // is always free, because the entry is taken in the cycle it is offered.
  assign empty     = read_gray == write_gray_synced;
  assign pop       = ~empty & ~read_reset;
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary  <= '0;
      read_gray    <= '0;
      output_valid <= 1'b0;
    end else begin
      output_valid <= pop;
      if (pop) begin
        read_binary <= read_next;
        read_gray   <= read_next ^ (read_next >> 1);
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      {read_overflow, read_data} <= storage[read_binary[2:0]];
    end
  end

  assign read_valid = output_valid & ~read_reset;

endmodule
