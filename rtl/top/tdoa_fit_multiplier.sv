// Fit multiply-accumulate

module tdoa_fit_multiplier (
  input  logic               clk,
  input  logic               reset,

  input  logic               op_valid,
  input  logic signed [41:0] op_multiplicand,
  input  logic signed [8:0]  op_digit,
  input  logic               op_first,
  input  logic               op_shift,
  input  logic               op_last,
  input  logic [3:0]         op_tag,

  output logic               result_valid,
  output logic [3:0]         result_tag,
  output logic signed [51:0] result_high,
  output logic [39:23]       result_low
);

  logic               issue_valid;
  logic signed [41:0] issue_multiplicand;
  logic signed [8:0]  issue_digit;
  logic               issue_first;
  logic               issue_shift;
  logic               issue_last;
  logic [3:0]         issue_tag;

  logic               product_valid;
  logic signed [45:0] product_low;
  logic signed [46:0] product_high;
  logic               product_first;
  logic               product_shift;
  logic               product_last;
  logic [3:0]         product_tag;

  logic signed [51:0] base;

  // Register the operation
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      issue_multiplicand <= op_multiplicand;
      issue_digit        <= op_digit;
      issue_first        <= op_first;
      issue_shift        <= op_shift;
      issue_last         <= op_last;
      issue_tag          <= op_tag;
    end
  end

  // Form two partial products
  // The digit is split into a signed high part and an unsigned low nibble
  // to keep each product within one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      product_low   <= issue_multiplicand * $signed({1'b0, issue_digit[3:0]});
      product_high  <= issue_multiplicand * $signed(issue_digit[8:4]);
      product_first <= issue_first;
      product_shift <= issue_shift;
      product_last  <= issue_last;
      product_tag   <= issue_tag;
    end
  end

  // Accumulate one column
  // A new column first moves the finished low byte into result_low. Bits that
  // fall below bit 23 are never read and are dropped.
  always_comb begin
    if (product_first) begin
      base = '0;
    end else if (product_shift) begin
      base = result_high >>> 8;
    end else begin
      base = result_high;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      result_high <= base + 52'(product_low) + (52'(product_high) <<< 4);
      if (product_shift) begin
        result_low <= {result_high[7:0], result_low[39:31]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_last) begin
      result_tag <= product_tag;
    end
  end

endmodule
