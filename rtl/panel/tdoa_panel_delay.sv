// Sideband delay line

module tdoa_panel_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];

  // Shift the valid bits, which reset and flush
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], valid_in};
    end
  end

  // Shift the data, which does not
  always_ff @(posedge clk) begin
    data[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      data[i] <= data[i-1];
    end
  end

  assign valid_out = valid[DEPTH-1];
  assign data_out  = data[DEPTH-1];

endmodule
