// Calibration result store

module tdoa_calibration_results (
  input  logic        clk,
  input  logic        write,
  input  logic [1:0]  write_panel,
  input  logic [1:0]  write_chain,
  // Only the bits that the report carries are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] result_a,
  input  logic [31:0] result_b,
  input  logic [31:0] result_c,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  read_index,
  output logic [35:0] read_data
);

  logic [11:0] phase;
  logic [15:0] delay;
  logic [7:0]  curvature;
  logic [35:0] results [16];

  // Scale and saturate the report fields
  assign phase = result_a[31:20];

  always_comb begin
    if (result_b[31:27] == {5{result_b[27]}}) begin
      delay = result_b[27:12];
    end else if (result_b[31]) begin
      delay = 16'h8000;
    end else begin
      delay = 16'h7fff;
    end
  end

  always_comb begin
    if (result_c[31:23] == {9{result_c[23]}}) begin
      curvature = result_c[23:16];
    end else if (result_c[31]) begin
      curvature = 8'h80;
    end else begin
      curvature = 8'h7f;
    end
  end

  // Store one word per chain
  always_ff @(posedge clk) begin
    if (write) begin
      results[{write_panel, write_chain}] <= {curvature, delay, phase};
    end
  end

  assign read_data = results[read_index];

endmodule
