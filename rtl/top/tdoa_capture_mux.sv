// Capture read mux

module tdoa_capture_mux (
  input  logic               clk,
  input  logic               read,
  input  logic [1:0]         panel,
  input  logic [3:0][127:0]  memory_data,
  output logic [127:0]       data
);

  logic       read_delayed;
  logic [1:0] panel_delayed;

  // Follow the memory read by one cycle
  always_ff @(posedge clk) begin
    read_delayed  <= read;
    panel_delayed <= panel;
  end

  always_ff @(posedge clk) begin
    if (read_delayed) begin
      data <= memory_data[panel_delayed];
    end
  end

endmodule
