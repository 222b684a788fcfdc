// Capture writer and memory

module tdoa_capture_writer (
  input  logic         clk,
  input  logic         reset,

  input  logic         arm,
  input  logic [1:0]   tag,
  input  logic         timeout,
  input  logic         panel_reset,

  input  logic         entry_valid,
  input  logic [127:0] entry_data,
  input  logic [7:0]   entry_index,
  input  logic [1:0]   entry_tag,
  input  logic         entry_last,
  input  logic         entry_short,
  input  logic         entry_late,
  input  logic         entry_overflow,

  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  output logic         capturing,
  output logic [4:0]   flags
);

  logic accept;
  logic store;
  logic finish;

  // Take the partition's output register directly, without a copy
  assign accept = entry_valid && capturing && entry_tag == tag;
  assign store  = accept && !entry_short && !entry_late;
  assign finish = accept && entry_last;

  // Track the capture and its flags
  always_ff @(posedge clk) begin
    if (reset) begin
      capturing <= 1'b0;
      flags     <= '0;
    end else if (arm) begin
      capturing <= 1'b1;
      flags     <= '0;
    end else if (capturing) begin
      if (finish || timeout || panel_reset) begin
        capturing <= 1'b0;
      end
      if (accept && entry_late) begin
        flags[0] <= 1'b1;
      end
      if (accept && entry_short) begin
        flags[1] <= 1'b1;
      end
      if (panel_reset) begin
        flags[2] <= 1'b1;
      end
      if (timeout && !finish && !panel_reset) begin
        flags[3] <= 1'b1;
      end
      if (accept && entry_overflow) begin
        flags[4] <= 1'b1;
      end
    end
  end

  // Share the memory port
  tdoa_sram_256x128 u_memory (
    .clk        (clk),
    .enable     (store || read),
    .write      (store),
    .address    (store ? entry_index : read_address),
    .write_data (entry_data),
    .read_data  (read_data)
  );

endmodule
