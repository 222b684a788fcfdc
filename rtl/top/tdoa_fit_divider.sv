// Fit rounding divider

module tdoa_fit_divider (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic signed [37:0] dividend,
  input  logic [4:0]         divisor,
  output logic               done,
  output logic signed [37:0] quotient
);

  logic               running;
  logic [5:0]         count;
  logic [5:0]         doubled_divisor;
  logic [4:0]         held_divisor;
  logic signed [38:0] numerator;
  logic [43:0]        shifter;
  logic [4:0]         remainder;
  logic [5:0]         trial;
  logic               fits;

  // Offset the numerator
  // floor((2x + d) / 2d) is taken as an unsigned division of 2x + d + 2d * 2^38,
  // whose quotient carries the offset only above bit 37.
  assign doubled_divisor = {divisor, 1'b0};
  assign numerator       = (39'(dividend) <<< 1) + 39'($signed({1'b0, divisor}));

  // Divide one bit per cycle
  assign trial = {remainder, shifter[43]};
  assign fits  = trial >= {held_divisor, 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      done    <= 1'b0;
      count   <= '0;
    end else begin
      done <= running && count == 6'd43;
      if (start) begin
        running <= 1'b1;
        count   <= '0;
      end else if (running) begin
        running <= count != 6'd43;
        count   <= count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shifter      <= {doubled_divisor - 6'(numerator[38]), numerator[37:0]};
      remainder    <= '0;
      held_divisor <= divisor;
    end else if (running) begin
      shifter   <= {shifter[42:0], fits};
      remainder <= 5'(fits ? trial - {held_divisor, 1'b0} : trial);
    end
  end

  assign quotient = shifter[37:0];

endmodule
