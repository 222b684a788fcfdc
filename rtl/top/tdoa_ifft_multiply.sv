// IFFT twiddle multiply

module tdoa_ifft_multiply (
  input  logic               clk,
  input  logic signed [16:0] difference_real,
  input  logic signed [16:0] difference_imag,
  input  logic signed [17:0] difference_sum,
  input  logic signed [14:0] cosine,
  input  logic signed [15:0] sine_minus_cosine,
  input  logic signed [15:0] sine_plus_cosine,
  output logic signed [31:0] product_real,
  output logic signed [31:0] product_imag
);

  // Three products give the complex product exactly:
  //   real = c (er + ei) - ei (s + c)
  //   imag = c (er + ei) + er (s - c)
  // Each twiddle term is split into a signed high part and an unsigned low
  // seven bits, so that every first-stage product has at most nine partial
  // product rows and the sums close in the second stage.
  logic signed [7:0] cosine_high;
  logic signed [7:0] cosine_low;
  logic signed [8:0] minus_high;
  logic signed [7:0] minus_low;
  logic signed [8:0] plus_high;
  logic signed [7:0] plus_low;

  assign cosine_high = cosine[14:7];
  assign cosine_low  = {1'b0, cosine[6:0]};
  assign minus_high  = sine_minus_cosine[15:7];
  assign minus_low   = {1'b0, sine_minus_cosine[6:0]};
  assign plus_high   = sine_plus_cosine[15:7];
  assign plus_low    = {1'b0, sine_plus_cosine[6:0]};

  // Form partial products
  logic signed [25:0] common_high;
  logic signed [25:0] common_low;
  logic signed [25:0] real_high;
  logic signed [25:0] real_low;
  logic signed [25:0] imag_high;
  logic signed [25:0] imag_low;

  always_ff @(posedge clk) begin
    common_high <= difference_sum * cosine_high;
    common_low  <= difference_sum * cosine_low;
    real_high   <= difference_real * minus_high;
    real_low    <= difference_real * minus_low;
    imag_high   <= difference_imag * plus_high;
    imag_low    <= difference_imag * plus_low;
  end

  // Sum with the rounding constant of the 14-bit shift
  localparam logic signed [31:0] ROUNDING = 32'sd8192;

  always_ff @(posedge clk) begin
    product_real <= (32'(common_high) <<< 7)
                  + 32'(common_low)
                  - (32'(imag_high) <<< 7)
                  - 32'(imag_low)
                  + ROUNDING;
    product_imag <= (32'(common_high) <<< 7)
                  + 32'(common_low)
                  + (32'(real_high) <<< 7)
                  + 32'(real_low)
                  + ROUNDING;
  end

endmodule
