// Sample bus stages

module tdoa_bus_stages (
  input  logic         clk,
  input  logic [511:0] bus_in,
  output logic [511:0] bus_out
);

  logic [511:0] stage1;

  always_ff @(posedge clk) begin
    stage1  <= bus_in;
    bus_out <= stage1;
  end

endmodule
