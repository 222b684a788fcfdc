// Bin power over four lanes

module tdoa_profile_power (
  input  logic         clk,
  input  logic [127:0] bin_data,
  output logic [33:0]  power
);

  // Square and add each lane
  logic [31:0] lane_power [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;

    assign real_part = bin_data[32*lane +: 16];
    assign imag_part = bin_data[32*lane+16 +: 16];

    // Two squares of 16-bit values add up to at most 2^31, so the sum fits
    // 32 unsigned bits.
    always_ff @(posedge clk) begin
      lane_power[lane] <= 32'(real_part * real_part) + 32'(imag_part * imag_part);
    end
  end

  // Sum the lanes
  always_ff @(posedge clk) begin
    power <= 34'(lane_power[0])
           + 34'(lane_power[1])
           + 34'(lane_power[2])
           + 34'(lane_power[3]);
  end

endmodule
