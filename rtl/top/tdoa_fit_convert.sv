// Term conversion at arm

module tdoa_fit_convert (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic [9:0]         start_element,
  input  logic [2:0]         comb,
  input  logic               zero,
  input  logic [31:0]        seq_phase,
  input  logic [31:0]        seq_step,
  input  logic [31:0]        seq_second,
  input  logic [3:0]         calibrated,
  output logic               busy,

  output logic               ring_step,
  input  logic [31:0]        head_a,
  input  logic signed [31:0] head_b,
  input  logic signed [31:0] head_c,

  output logic               op_valid,
  output logic signed [41:0] op_multiplicand,
  output logic signed [8:0]  op_digit,
  output logic               op_first,
  output logic               op_shift,
  output logic               op_last,
  output logic [3:0]         op_tag,
  input  logic               product_valid,
  input  logic [3:0]         product_tag,
  input  logic signed [51:0] product_high,
  input  logic [39:32]       product_low,

  output logic               conv_valid,
  output logic [1:0]         conv_panel,
  output logic [1:0]         conv_chain,
  output logic [31:0]        conv_p,
  output logic [31:0]        conv_s,
  output logic [31:0]        conv_d,
  output logic               conv_done
);

  // Product tags
  localparam logic [3:0] TAG_SQUARE      = 4'd8;
  localparam logic [3:0] TAG_CURVE_PHASE = 4'd9;
  localparam logic [3:0] TAG_CURVE_STEP  = 4'd10;
  localparam logic [3:0] TAG_SLOPE_PHASE = 4'd11;

  typedef enum logic [1:0] {
    IDLE,
    SQUARE,
    WAIT_SQUARE,
    CHAINS
  } state_t;

  state_t     state;
  logic [2:0] operation;
  logic [3:0] issue_chain;
  logic [3:0] output_chain;
  logic       loading;
  logic [1:0] load_panel;
  logic       use_terms;

  logic [31:0] phase_term;
  logic [31:0] step_term;
  logic [31:0] second_term;
  logic [19:0] square;
  logic [11:0] start_product;

  logic [31:0]        issue_a;
  logic signed [31:0] issue_b;
  logic signed [31:0] issue_c;
  logic [31:0]        issue_slope;
  logic signed [35:0] issue_curve;

  logic [31:0]        post_a;
  logic [31:0]        post_slope;
  logic signed [24:0] post_step_curve;
  logic signed [25:0] post_second_curve;
  logic [31:0]        offset_partial;
  logic [31:0]        step_partial;
  logic [31:0]        curve_phase;

  assign busy = state != IDLE || output_chain != 4'd0 || conv_valid;

  // Latch the occasion terms
  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      phase_term  <= seq_phase;
      step_term   <= seq_step;
      second_term <= seq_second;
    end
  end

  // Sequence the chains
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      operation   <= '0;
      issue_chain <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= SQUARE;
            operation <= '0;
          end
        end
        SQUARE: begin
          if (operation == 3'd1) begin
            state <= WAIT_SQUARE;
          end
          operation <= operation + 3'd1;
        end
        WAIT_SQUARE: begin
          if (product_valid && product_tag == TAG_SQUARE) begin
            state       <= CHAINS;
            operation   <= '0;
            issue_chain <= '0;
          end
        end
        CHAINS: begin
          if (operation == 3'd6) begin
            operation   <= '0;
            issue_chain <= issue_chain + 4'd1;
            if (issue_chain == 4'd15) begin
              state <= IDLE;
            end
          end else begin
            operation <= operation + 3'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the next chain's terms
  // The ring turns once per chain, so after 16 chains it is back in place.
  assign loading    = (state == WAIT_SQUARE && product_valid && product_tag == TAG_SQUARE)
                   || (state == CHAINS && operation == 3'd6 && issue_chain != 4'd15);
  assign load_panel = state == CHAINS ? issue_chain[3:2] + 2'(issue_chain[1:0] == 2'd3) : 2'd0;
  assign use_terms  = !zero && calibrated[load_panel];
  assign ring_step  = loading;

  always_ff @(posedge clk) begin
    if (loading) begin
      issue_a <= use_terms ? head_a : '0;
      issue_b <= use_terms ? head_b : '0;
      issue_c <= use_terms ? head_c : '0;
    end
  end

  // Scale by the comb
  always_ff @(posedge clk) begin
    case (comb)
      3'd1:    issue_slope <= issue_b;
      3'd2:    issue_slope <= issue_b <<< 1;
      3'd3:    issue_slope <= (issue_b <<< 1) + issue_b;
      default: issue_slope <= issue_b <<< 2;
    endcase
    case (comb)
      3'd1:    issue_curve <= 36'(issue_c);
      3'd2:    issue_curve <= 36'(issue_c) <<< 2;
      3'd3:    issue_curve <= (36'(issue_c) <<< 3) + 36'(issue_c);
      default: issue_curve <= 36'(issue_c) <<< 4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_tag == TAG_SQUARE) begin
      square <= {product_high[11:0], product_low[39:32]};
    end
  end

  always_ff @(posedge clk) begin
    case (comb)
      3'd1:    start_product <= 12'(start_element);
      3'd2:    start_product <= 12'(start_element) << 1;
      3'd3:    start_product <= (12'(start_element) << 1) + 12'(start_element);
      default: start_product <= 12'(start_element) << 2;
    endcase
  end

  // Select the operation
  always_comb begin
    op_valid        = 1'b0;
    op_multiplicand = 42'(issue_c);
    op_digit        = '0;
    op_first        = 1'b0;
    op_shift        = 1'b0;
    op_last         = 1'b0;
    op_tag          = TAG_CURVE_PHASE;
    case (state)
      SQUARE: begin
        op_valid        = 1'b1;
        op_multiplicand = 42'($signed({1'b0, start_element}));
        op_digit        = operation[0] ? 9'({6'd0, start_element[9:8]}) : {1'b0, start_element[7:0]};
        op_first        = !operation[0];
        op_shift        = operation[0];
        op_last         = operation[0];
        op_tag          = TAG_SQUARE;
      end
      CHAINS: begin
        op_valid = 1'b1;
        case (operation)
          3'd0: begin
            op_digit = {1'b0, square[7:0]};
            op_first = 1'b1;
          end
          3'd1: begin
            op_digit = {1'b0, square[15:8]};
            op_shift = 1'b1;
          end
          3'd2: begin
            op_digit = 9'({5'd0, square[19:16]});
            op_shift = 1'b1;
            op_last  = 1'b1;
          end
          3'd3: begin
            op_digit = {1'b0, start_product[6:0], 1'b0};
            op_first = 1'b1;
            op_tag   = TAG_CURVE_STEP;
          end
          3'd4: begin
            op_digit = 9'({4'd0, start_product[11:7]});
            op_shift = 1'b1;
            op_last  = 1'b1;
            op_tag   = TAG_CURVE_STEP;
          end
          3'd5: begin
            op_multiplicand = 42'(issue_b);
            op_digit        = {1'b0, start_element[7:0]};
            op_first        = 1'b1;
            op_tag          = TAG_SLOPE_PHASE;
          end
          default: begin
            op_multiplicand = 42'(issue_b);
            op_digit        = 9'({6'd0, start_element[9:8]});
            op_shift        = 1'b1;
            op_last         = 1'b1;
            op_tag          = TAG_SLOPE_PHASE;
          end
        endcase
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  // Take the chain's terms with its first product
  // The issue registers still hold this chain when its first product returns,
  // because a chain issues seven operations and the multiplier takes three cycles.
  always_ff @(posedge clk) begin
    if (product_valid && product_tag == TAG_CURVE_PHASE) begin
      post_a        <= issue_a;
      post_slope    <= issue_slope;
      post_step_curve   <= 25'((37'(issue_curve) + 37'sd2048) >>> 12);
      post_second_curve <= 26'((37'(issue_curve) + 37'sd1024) >>> 11);
      curve_phase <= {product_high[27:0], product_low[39:36]} + 32'(product_low[35]);
    end
  end

  always_ff @(posedge clk) begin
    offset_partial <= post_a + curve_phase + phase_term;
    step_partial   <= post_slope + 32'(post_step_curve) + step_term;
  end

  // Form P, S and D
  always_ff @(posedge clk) begin
    if (product_valid && product_tag == TAG_CURVE_STEP) begin
      conv_s <= step_partial + 32'(product_high >>> 4) + 32'(product_high[3]);
      conv_d <= 32'(post_second_curve) + second_term;
    end
    if (product_valid && product_tag == TAG_SLOPE_PHASE) begin
      conv_p <= offset_partial + {product_high[23:0], product_low[39:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      conv_valid   <= 1'b0;
      conv_done    <= 1'b0;
      output_chain <= '0;
    end else begin
      conv_valid <= product_valid && product_tag == TAG_SLOPE_PHASE;
      conv_done  <= conv_valid && output_chain == 4'd15;
      if (conv_valid) begin
        output_chain <= output_chain + 4'd1;
      end
    end
  end

  assign conv_panel = output_chain[3:2];
  assign conv_chain = output_chain[1:0];

endmodule
