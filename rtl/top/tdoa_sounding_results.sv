// Sounding result store

module tdoa_sounding_results (
  input  logic        clk,
  input  logic        write,
  input  logic [1:0]  write_panel,
  input  logic [15:0] delay,
  input  logic [15:0] peak,
  input  logic [1:0]  read_panel,
  output logic [31:0] read_data
);

  logic [31:0] results [4];

  always_ff @(posedge clk) begin
    if (write) begin
      results[write_panel] <= {peak, delay};
    end
  end

  assign read_data = results[read_panel];

endmodule
