// Least-squares fit unit

module tdoa_fit (
  input  logic         clk,
  input  logic         reset,

  input  logic         tw_load,
  output logic         tw_write,
  output logic [5:0]   tw_address,
  output logic [27:0]  tw_data,
  output logic         tw_done,

  input  logic         fit_start,
  input  logic [9:0]   fit_start_element,
  input  logic [1:0]   fit_comb_minus1,
  input  logic [3:0]   fit_keep,
  output logic         cap_read,
  output logic [1:0]   cap_panel,
  output logic [7:0]   cap_address,
  input  logic [127:0] cap_data,
  output logic         result_valid,
  output logic [1:0]   result_panel,
  output logic [1:0]   result_chain,
  output logic [31:0]  result_a,
  output logic [31:0]  result_b,
  output logic [31:0]  result_c,
  output logic         fit_done,

  input  logic         conv_start,
  input  logic [9:0]   conv_start_element,
  input  logic [1:0]   conv_comb_minus1,
  input  logic         conv_zero,
  input  logic [31:0]  seq_phase,
  input  logic [31:0]  seq_step,
  input  logic [31:0]  seq_second,
  output logic         conv_valid,
  output logic [1:0]   conv_panel,
  output logic [1:0]   conv_chain,
  output logic [31:0]  conv_p,
  output logic [31:0]  conv_s,
  output logic [31:0]  conv_d,
  output logic [3:0]   conv_span,
  output logic         conv_done,

  output logic [3:0]   calibrated
);

  logic       idle;
  logic       load_accept;
  logic       fit_accept;
  logic       conv_accept;
  logic [1:0] span_delay;

  logic [9:0]  operation_start;
  logic [2:0]  operation_comb;
  logic [10:0] operation_end;
  logic [3:0]  operation_keep;
  logic        operation_zero;

  logic        twiddle_busy;
  logic        rotate_valid;
  logic [5:0]  rotate_index;
  logic        vector_valid;
  logic [15:0] vector_i;
  logic [15:0] vector_q;
  logic        cordic_valid;
  logic        cordic_rotate;
  logic [15:0] cordic_angle;
  logic [13:0] cordic_cosine;
  logic [13:0] cordic_sine;

  logic               moments_busy_front;
  logic               moments_valid;
  logic               moments_taken;
  logic               moments_in_use;
  logic signed [31:0] moment0;
  logic signed [38:0] moment1;
  logic signed [45:0] moment2;

  logic               solver_busy;
  logic               solver_done;
  logic               solver_op_valid;
  logic signed [41:0] solver_op_multiplicand;
  logic signed [8:0]  solver_op_digit;
  logic               solver_op_first;
  logic               solver_op_shift;
  logic               solver_op_last;
  logic [3:0]         solver_op_tag;

  logic               convert_busy;
  logic               convert_op_valid;
  logic signed [41:0] convert_op_multiplicand;
  logic signed [8:0]  convert_op_digit;
  logic               convert_op_first;
  logic               convert_op_shift;
  logic               convert_op_last;
  logic [3:0]         convert_op_tag;

  logic               op_valid;
  logic signed [41:0] op_multiplicand;
  logic signed [8:0]  op_digit;
  logic               op_first;
  logic               op_shift;
  logic               op_last;
  logic [3:0]         op_tag;
  logic               product_valid;
  logic [3:0]         product_tag;
  logic signed [51:0] product_high;
  logic [39:23]       product_low;

  logic               divide_start;
  logic signed [37:0] divide_dividend;
  logic [4:0]         divide_divisor;
  logic               divide_done;
  logic signed [37:0] divide_quotient;

  logic        ring_step;
  logic [31:0] head_a;
  logic [31:0] head_b;
  logic [31:0] head_c;
  logic [3:0]  outside_span;

  // Accept one request at a time
  assign idle        = !twiddle_busy && !moments_busy_front && !solver_busy && !convert_busy;
  assign load_accept = idle && tw_load;
  assign fit_accept  = idle && fit_start && !tw_load;
  assign conv_accept = idle && conv_start && !tw_load && !fit_start;

  always_ff @(posedge clk) begin
    if (fit_accept) begin
      operation_start <= fit_start_element;
      operation_comb  <= 3'(fit_comb_minus1) + 3'd1;
      operation_keep  <= fit_keep;
    end else if (conv_accept) begin
      operation_start <= conv_start_element;
      operation_comb  <= 3'(conv_comb_minus1) + 3'd1;
      operation_zero  <= conv_zero;
    end
  end

  // Span end s + 255 m
  always_ff @(posedge clk) begin
    operation_end <= 11'(operation_start) + {operation_comb, 8'd0} - 11'(operation_comb);
  end

  // Update the span flags
  always_ff @(posedge clk) begin
    if (reset) begin
      span_delay <= '0;
      conv_span  <= '1;
    end else begin
      span_delay <= {span_delay[0], conv_accept};
      if (span_delay[1]) begin
        conv_span <= ~calibrated | outside_span;
      end
    end
  end

  // Twiddle loader
  tdoa_fit_twiddle u_twiddle (
    .clk           (clk),
    .reset         (reset),
    .load          (load_accept),
    .busy          (twiddle_busy),
    .rotate_valid  (rotate_valid),
    .rotate_index  (rotate_index),
    .result_valid  (cordic_valid && cordic_rotate),
    .result_cosine (cordic_cosine),
    .result_sine   (cordic_sine),
    .tw_write      (tw_write),
    .tw_address    (tw_address),
    .tw_data       (tw_data),
    .tw_done       (tw_done)
  );

  // Shared CORDIC
  tdoa_fit_cordic u_cordic (
    .clk          (clk),
    .reset        (reset),
    .vector_valid (vector_valid),
    .vector_i     (vector_i),
    .vector_q     (vector_q),
    .rotate_valid (rotate_valid),
    .rotate_index (rotate_index),
    .out_valid    (cordic_valid),
    .out_rotate   (cordic_rotate),
    .out_angle    (cordic_angle),
    .out_cosine   (cordic_cosine),
    .out_sine     (cordic_sine)
  );

  // Angles and moments
  tdoa_fit_moments u_moments (
    .clk           (clk),
    .reset         (reset),
    .start         (fit_accept),
    .busy          (moments_busy_front),
    .cap_read      (cap_read),
    .cap_panel     (cap_panel),
    .cap_address   (cap_address),
    .cap_data      (cap_data),
    .vector_valid  (vector_valid),
    .vector_i      (vector_i),
    .vector_q      (vector_q),
    .angle_valid   (cordic_valid && !cordic_rotate),
    .angle         (cordic_angle),
    .moments_valid (moments_valid),
    .moments_taken (moments_taken),
    .moments_busy  (moments_in_use),
    .moment0       (moment0),
    .moment1       (moment1),
    .moment2       (moment2)
  );

  // Solve and refer to subcarrier 0
  tdoa_fit_solver u_solver (
    .clk             (clk),
    .reset           (reset),
    .start           (fit_accept),
    .start_element   (operation_start),
    .comb            (operation_comb),
    .busy            (solver_busy),
    .moments_valid   (moments_valid),
    .moments_taken   (moments_taken),
    .moments_busy    (moments_in_use),
    .moment0         (moment0),
    .moment1         (moment1),
    .moment2         (moment2),
    .op_valid        (solver_op_valid),
    .op_multiplicand (solver_op_multiplicand),
    .op_digit        (solver_op_digit),
    .op_first        (solver_op_first),
    .op_shift        (solver_op_shift),
    .op_last         (solver_op_last),
    .op_tag          (solver_op_tag),
    .product_valid   (product_valid),
    .product_tag     (product_tag),
    .product_high    (product_high),
    .product_low     (product_low),
    .divide_start    (divide_start),
    .divide_dividend (divide_dividend),
    .divide_divisor  (divide_divisor),
    .divide_done     (divide_done),
    .divide_quotient (divide_quotient),
    .result_valid    (result_valid),
    .result_panel    (result_panel),
    .result_chain    (result_chain),
    .result_a        (result_a),
    .result_b        (result_b),
    .result_c        (result_c),
    .done            (solver_done)
  );

  // Conversion at arm
  tdoa_fit_convert u_convert (
    .clk             (clk),
    .reset           (reset),
    .start           (conv_accept),
    .start_element   (operation_start),
    .comb            (operation_comb),
    .zero            (operation_zero),
    .seq_phase       (seq_phase),
    .seq_step        (seq_step),
    .seq_second      (seq_second),
    .calibrated      (calibrated),
    .busy            (convert_busy),
    .ring_step       (ring_step),
    .head_a          (head_a),
    .head_b          (head_b),
    .head_c          (head_c),
    .op_valid        (convert_op_valid),
    .op_multiplicand (convert_op_multiplicand),
    .op_digit        (convert_op_digit),
    .op_first        (convert_op_first),
    .op_shift        (convert_op_shift),
    .op_last         (convert_op_last),
    .op_tag          (convert_op_tag),
    .product_valid   (product_valid),
    .product_tag     (product_tag),
    .product_high    (product_high),
    .product_low     (product_low[39:32]),
    .conv_valid      (conv_valid),
    .conv_panel      (conv_panel),
    .conv_chain      (conv_chain),
    .conv_p          (conv_p),
    .conv_s          (conv_s),
    .conv_d          (conv_d),
    .conv_done       (conv_done)
  );

  // Shared multiplier
  always_comb begin
    if (solver_op_valid) begin
      op_valid        = 1'b1;
      op_multiplicand = solver_op_multiplicand;
      op_digit        = solver_op_digit;
      op_first        = solver_op_first;
      op_shift        = solver_op_shift;
      op_last         = solver_op_last;
      op_tag          = solver_op_tag;
    end else begin
      op_valid        = convert_op_valid;
      op_multiplicand = convert_op_multiplicand;
      op_digit        = convert_op_digit;
      op_first        = convert_op_first;
      op_shift        = convert_op_shift;
      op_last         = convert_op_last;
      op_tag          = convert_op_tag;
    end
  end

  tdoa_fit_multiplier u_multiplier (
    .clk             (clk),
    .reset           (reset),
    .op_valid        (op_valid),
    .op_multiplicand (op_multiplicand),
    .op_digit        (op_digit),
    .op_first        (op_first),
    .op_shift        (op_shift),
    .op_last         (op_last),
    .op_tag          (op_tag),
    .result_valid    (product_valid),
    .result_tag      (product_tag),
    .result_high     (product_high),
    .result_low      (product_low)
  );

  tdoa_fit_divider u_divider (
    .clk      (clk),
    .reset    (reset),
    .start    (divide_start),
    .dividend (divide_dividend),
    .divisor  (divide_divisor),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  // Kept terms
  tdoa_fit_terms u_terms (
    .clk            (clk),
    .reset          (reset),
    .step           (result_valid || ring_step),
    .step_write     (result_valid && operation_keep[result_panel]),
    .step_a         (result_a),
    .step_b         (result_b),
    .step_c         (result_c),
    .head_a         (head_a),
    .head_b         (head_b),
    .head_c         (head_c),
    .commit         (solver_done),
    .commit_keep    (operation_keep),
    .commit_start   (operation_start),
    .commit_end     (operation_end),
    .sounding_start (operation_start),
    .sounding_end   (operation_end),
    .outside_span   (outside_span),
    .calibrated     (calibrated)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_done <= 1'b0;
    end else begin
      fit_done <= solver_done;
    end
  end

endmodule
