// Interpolation divider

module tdoa_path_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [37:0] dividend,
  input  logic [33:0] divisor,
  output logic        done,
  output logic [7:0]  quotient
);

  // Restoring division, one quotient bit per cycle from bit 7. A dividend
  // of 256 divisors or more leaves every bit set, which the caller clamps.
  logic        running;
  logic [2:0]  step;
  logic [37:0] remainder;
  logic [40:0] shifted;
  logic        fits;

  assign fits = {3'd0, remainder} >= shifted;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= running && step == 3'd0;
      if (start) begin
        running <= 1'b1;
      end else if (step == 3'd0) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step      <= 3'd7;
      remainder <= dividend;
      shifted   <= {divisor, 7'd0};
    end else if (running) begin
      step     <= step - 3'd1;
      shifted  <= shifted >> 1;
      quotient <= {quotient[6:0], fits};
      if (fits) begin
        remainder <= remainder - shifted[37:0];
      end
    end
  end

endmodule
