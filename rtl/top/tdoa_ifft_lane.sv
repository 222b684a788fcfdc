// IFFT lane with its bank

module tdoa_ifft_lane (
  input  logic               clk,

  // bank ports, driven by registers in the engine
  input  logic               read,
  input  logic [6:0]         read_address,
  input  logic               write,
  input  logic [6:0]         write_address,
  input  logic [63:0]        write_mask,

  // element from the capture read port
  input  logic [31:0]        load_data,

  // twiddle, aligned with the difference register
  input  logic signed [14:0] cosine,
  input  logic signed [15:0] sine_minus_cosine,
  input  logic signed [15:0] sine_plus_cosine,

  // result handling, aligned with the product sum register
  input  logic               hold_first,
  input  logic               hold_second,
  input  logic               write_load,
  input  logic               write_first,
  input  logic               write_second,
  input  logic               output_first,
  input  logic               output_second,
  output logic [31:0]        bin_data
);

  logic [63:0] read_data;
  logic [63:0] write_data;

  tdoa_regfile_128x64 u_bank (
    .clk           (clk),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Register the bank word
  logic signed [15:0] lower_real;
  logic signed [15:0] lower_imag;
  logic signed [15:0] upper_real;
  logic signed [15:0] upper_imag;

  always_ff @(posedge clk) begin
    lower_real <= read_data[15:0];
    lower_imag <= read_data[31:16];
    upper_real <= read_data[47:32];
    upper_imag <= read_data[63:48];
  end

  // Form the rounded half sum and the difference
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [15:0] half_real;
  logic signed [15:0] half_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [17:0] difference_sum;

  assign sum_real = 17'(lower_real) + 17'(upper_real) + 17'sd1;
  assign sum_imag = 17'(lower_imag) + 17'(upper_imag) + 17'sd1;

  // The rounded half sum of two 16-bit values always fits 16 bits, so it
  // needs no saturation.
  always_ff @(posedge clk) begin
    half_real       <= 16'(sum_real >>> 1);
    half_imag       <= 16'(sum_imag >>> 1);
    difference_real <= 17'(lower_real) - 17'(upper_real);
    difference_imag <= 17'(lower_imag) - 17'(upper_imag);
    difference_sum  <= 18'(lower_real) + 18'(lower_imag) - 18'(upper_real) - 18'(upper_imag);
  end

  // Multiply by the twiddle
  logic signed [31:0] product_real;
  logic signed [31:0] product_imag;

  tdoa_ifft_multiply u_multiply (
    .clk               (clk),
    .difference_real   (difference_real),
    .difference_imag   (difference_imag),
    .difference_sum    (difference_sum),
    .cosine            (cosine),
    .sine_minus_cosine (sine_minus_cosine),
    .sine_plus_cosine  (sine_plus_cosine),
    .product_real      (product_real),
    .product_imag      (product_imag)
  );

  // Delay the half sum to match
  logic [31:0] half_delayed;
  logic [31:0] first_result;

  always_ff @(posedge clk) begin
    half_delayed <= {half_imag, half_real};
    first_result <= half_delayed;
  end

  // Scale and saturate the difference branch
  logic signed [31:0] scaled_real;
  logic signed [31:0] scaled_imag;
  logic [15:0]        second_real;
  logic [15:0]        second_imag;
  logic [31:0]        second_result;

  assign scaled_real = product_real >>> 14;
  assign scaled_imag = product_imag >>> 14;

  always_comb begin
    if (scaled_real > 32'sd32767) begin
      second_real = 16'h7fff;
    end else if (scaled_real < -32'sd32768) begin
      second_real = 16'h8000;
    end else begin
      second_real = scaled_real[15:0];
    end
  end

  always_comb begin
    if (scaled_imag > 32'sd32767) begin
      second_imag = 16'h7fff;
    end else if (scaled_imag < -32'sd32768) begin
      second_imag = 16'h8000;
    end else begin
      second_imag = scaled_imag[15:0];
    end
  end

  assign second_result = {second_imag, second_real};

  // Hold results for the write-back pairing
  logic [31:0] held_first;
  logic [31:0] held_second;

  always_ff @(posedge clk) begin
    if (hold_first) begin
      held_first  <= first_result;
      held_second <= second_result;
    end else if (hold_second) begin
      held_first  <= second_result;
    end
  end

  // Select the write word
  always_ff @(posedge clk) begin
    if (write_load) begin
      write_data <= {load_data, load_data};
    end else if (write_first) begin
      write_data <= {first_result, held_first};
    end else if (write_second) begin
      write_data <= {held_first, held_second};
    end
  end

  // Select the bin
  always_ff @(posedge clk) begin
    if (output_first) begin
      bin_data <= first_result;
    end else if (output_second) begin
      bin_data <= held_second;
    end
  end

endmodule
