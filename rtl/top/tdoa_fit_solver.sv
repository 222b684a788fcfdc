// Fit solver

module tdoa_fit_solver (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic [9:0]         start_element,
  input  logic [2:0]         comb,
  output logic               busy,

  input  logic               moments_valid,
  output logic               moments_taken,
  output logic               moments_busy,
  input  logic signed [31:0] moment0,
  input  logic signed [38:0] moment1,
  input  logic signed [45:0] moment2,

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
  input  logic [39:23]       product_low,

  output logic               divide_start,
  output logic signed [37:0] divide_dividend,
  output logic [4:0]         divide_divisor,
  input  logic               divide_done,
  input  logic signed [37:0] divide_quotient,

  output logic               result_valid,
  output logic [1:0]         result_panel,
  output logic [1:0]         result_chain,
  output logic [31:0]        result_a,
  output logic [31:0]        result_b,
  output logic [31:0]        result_c,
  output logic               done
);

  // Product tags
  localparam logic [3:0] TAG_ALPHA       = 4'd0;
  localparam logic [3:0] TAG_BETA        = 4'd1;
  localparam logic [3:0] TAG_GAMMA       = 4'd2;
  localparam logic [3:0] TAG_SQUARE      = 4'd3;
  localparam logic [3:0] TAG_CURVE_PHASE = 4'd4;
  localparam logic [3:0] TAG_CURVE_SLOPE = 4'd5;
  localparam logic [3:0] TAG_SLOPE_PHASE = 4'd6;

  typedef enum logic [3:0] {
    IDLE,
    SOLVE,
    SQUARE,
    WAIT_SOLVE,
    DIVIDE_GAMMA,
    CURVE,
    DIVIDE_BETA,
    SLOPE,
    PHASE,
    WAIT_PHASE,
    REPORT
  } state_t;

  state_t     state;
  logic [1:0] row;
  logic [2:0] column;
  logic [1:0] term;
  logic [2:0] step;
  logic [3:0] chain;

  logic [19:0]        square;
  logic signed [31:0] alpha;
  logic signed [37:0] beta;
  logic signed [37:0] gamma;
  logic signed [31:0] curve_slope;
  logic [31:0]        curve_phase;
  logic signed [38:0] slope_difference;
  logic [47:0]        moment_selected;
  logic [7:0]         moment_byte;
  logic [10:0]        double_start;

  assign busy          = state != IDLE;
  assign moments_busy  = state == SOLVE;
  assign moments_taken = state == IDLE && moments_valid;
  assign double_start  = {start_element, 1'b0};

  // Sequence one chain
  always_ff @(posedge clk) begin
    if (reset) begin
      state  <= IDLE;
      row    <= '0;
      column <= '0;
      term   <= '0;
      step   <= '0;
      chain  <= '0;
      done   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        chain <= '0;
      end
      case (state)
        IDLE: begin
          if (moments_valid) begin
            state  <= SOLVE;
            row    <= '0;
            column <= '0;
            term   <= '0;
          end
        end
        SOLVE: begin
          if (term == 2'd2) begin
            term <= '0;
            if (column == 3'd5) begin
              column <= '0;
              if (row == 2'd2) begin
                state <= SQUARE;
                step  <= '0;
              end else begin
                row <= row + 2'd1;
              end
            end else begin
              column <= column + 3'd1;
            end
          end else begin
            term <= term + 2'd1;
          end
        end
        SQUARE: begin
          if (step == 3'd1) begin
            state <= WAIT_SOLVE;
          end
          step <= step + 3'd1;
        end
        WAIT_SOLVE: begin
          if (product_valid && product_tag == TAG_SQUARE) begin
            state <= DIVIDE_GAMMA;
          end
        end
        DIVIDE_GAMMA: begin
          if (divide_done) begin
            state <= CURVE;
            step  <= '0;
          end
        end
        CURVE: begin
          if (step == 3'd4) begin
            state <= DIVIDE_BETA;
          end
          step <= step + 3'd1;
        end
        DIVIDE_BETA: begin
          if (divide_done) begin
            state <= SLOPE;
          end
        end
        SLOPE: begin
          state <= PHASE;
          step  <= '0;
        end
        PHASE: begin
          if (step == 3'd1) begin
            state <= WAIT_PHASE;
          end
          step <= step + 3'd1;
        end
        WAIT_PHASE: begin
          if (product_valid && product_tag == TAG_SLOPE_PHASE) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          state <= IDLE;
          chain <= chain + 4'd1;
          done  <= chain == 4'd15;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Select the operation
  always_comb begin
    case (term)
      2'd0:    moment_selected = 48'(moment0);
      2'd1:    moment_selected = 48'(moment1);
      default: moment_selected = 48'(moment2);
    endcase
    case (column)
      3'd0:    moment_byte = moment_selected[7:0];
      3'd1:    moment_byte = moment_selected[15:8];
      3'd2:    moment_byte = moment_selected[23:16];
      3'd3:    moment_byte = moment_selected[31:24];
      3'd4:    moment_byte = moment_selected[39:32];
      default: moment_byte = moment_selected[47:40];
    endcase

    op_valid        = 1'b0;
    op_multiplicand = solution({row, term});
    op_digit        = {column == 3'd5 && moment_byte[7], moment_byte};
    op_first        = column == 3'd0 && term == 2'd0;
    op_shift        = column != 3'd0 && term == 2'd0;
    op_last         = column == 3'd5 && term == 2'd2;
    op_tag          = {2'b00, row};
    case (state)
      SOLVE: begin
        op_valid = 1'b1;
      end
      SQUARE: begin
        op_valid        = 1'b1;
        op_multiplicand = 42'($signed({1'b0, start_element}));
        op_digit        = step[0] ? 9'({6'd0, start_element[9:8]}) : {1'b0, start_element[7:0]};
        op_first        = !step[0];
        op_shift        = step[0];
        op_last         = step[0];
        op_tag          = TAG_SQUARE;
      end
      CURVE: begin
        op_valid        = 1'b1;
        op_multiplicand = 42'($signed(result_c));
        case (step)
          3'd0:    op_digit = {1'b0, double_start[7:0]};
          3'd1:    op_digit = 9'({6'd0, double_start[10:8]});
          3'd2:    op_digit = {1'b0, square[7:0]};
          3'd3:    op_digit = {1'b0, square[15:8]};
          default: op_digit = 9'({5'd0, square[19:16]});
        endcase
        op_first = step == 3'd0 || step == 3'd2;
        op_shift = step == 3'd1 || step == 3'd3 || step == 3'd4;
        op_last  = step == 3'd1 || step == 3'd4;
        op_tag   = step <= 3'd1 ? TAG_CURVE_SLOPE : TAG_CURVE_PHASE;
      end
      PHASE: begin
        op_valid        = 1'b1;
        op_multiplicand = 42'($signed(result_b));
        op_digit        = step[0] ? 9'({6'd0, start_element[9:8]}) : {1'b0, start_element[7:0]};
        op_first        = !step[0];
        op_shift        = step[0];
        op_last         = step[0];
        op_tag          = TAG_SLOPE_PHASE;
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  // Take the products
  // A product of n digits holds its low bytes in the top of product_low.
  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_tag)
        TAG_ALPHA: begin
          alpha <= {product_high[15:0], product_low[39:24]} + 32'(product_low[23]);
        end
        TAG_BETA: begin
          beta <= {product_high[29:0], product_low[39:32]} + 38'(product_low[31]);
        end
        TAG_GAMMA: begin
          gamma <= {product_high[29:0], product_low[39:32]} + 38'(product_low[31]);
        end
        TAG_SQUARE: begin
          square <= {product_high[11:0], product_low[39:32]};
        end
        TAG_CURVE_SLOPE: begin
          curve_slope <= 32'(product_high >>> 4) + 32'(product_high[3]);
        end
        TAG_CURVE_PHASE: begin
          curve_phase <= {product_high[27:0], product_low[39:36]} + 32'(product_low[35]);
        end
        default: begin
        end
      endcase
    end
  end

  // Divide by the comb
  assign divide_start    = (state == WAIT_SOLVE && product_valid && product_tag == TAG_SQUARE)
                        || (state == CURVE && step == 3'd4);
  assign divide_dividend = state == WAIT_SOLVE ? gamma : beta;
  assign divide_divisor  = state == WAIT_SOLVE ? 5'(comb) * 5'(comb) : 5'(comb);

  always_ff @(posedge clk) begin
    if (state == DIVIDE_GAMMA && divide_done) begin
      result_c <= saturate(39'(divide_quotient));
    end
  end

  // Refer the slope and phase to subcarrier 0
  assign slope_difference = 39'(divide_quotient) - 39'(curve_slope);

  always_ff @(posedge clk) begin
    if (state == DIVIDE_BETA && divide_done) begin
      result_b <= saturate(slope_difference);
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_PHASE && product_valid && product_tag == TAG_SLOPE_PHASE) begin
      result_a <= alpha - {product_high[23:0], product_low[39:32]} - curve_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= state == WAIT_PHASE && product_valid && product_tag == TAG_SLOPE_PHASE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_panel <= '0;
      result_chain <= '0;
    end else if (state == SLOPE) begin
      result_panel <= chain[3:2];
      result_chain <= chain[1:0];
    end
  end

  // Solution constants g(r, c) = round(G(r, c) * 2^F(r)), F = (40, 48, 60),
  // with G the inverse of N(i, j) = sum of k^(i+j) over k = 0 to 255,
  // computed in exact rational arithmetic
  function automatic logic signed [41:0] solution(input logic [3:0] index);
    case (index)
      4'h0:    return  42'sd38056962500;
      4'h1:    return -42'sd595799915;
      4'h2:    return  42'sd1943248;
      4'h4:    return -42'sd152524778335;
      4'h5:    return  42'sd3197910282;
      4'h6:    return -42'sd11751297;
      4'h8:    return  42'sd2037643483563;
      4'h9:    return -42'sd48133310635;
      default: return  42'sd188758081;
    endcase
  endfunction

  function automatic logic signed [31:0] saturate(input logic signed [38:0] value);
    if (value > 39'sd2147483647) begin
      return 32'sh7fffffff;
    end else if (value < -39'sd2147483648) begin
      return 32'sh80000000;
    end else begin
      return value[31:0];
    end
  endfunction

endmodule
