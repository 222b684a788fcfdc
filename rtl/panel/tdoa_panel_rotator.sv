// CORDIC rotator

module tdoa_panel_rotator #(
  parameter int ROTATOR_STAGES = 14
) (
  input  logic                      clk,
  input  logic [ROTATOR_STAGES+2:0] angle,
  input  logic [31:0]               element_in,
  output logic [31:0]               element_out
);

  localparam int ANGLE_WIDTH = ROTATOR_STAGES + 3;

  // Micro-rotation angles a(i) for each legal stage count, 20 bits per entry
  localparam logic [319:0] STEPS_12 = {
    80'd0,
    20'd3, 20'd5, 20'd10, 20'd20, 20'd41, 20'd81,
    20'd163, 20'd326, 20'd649, 20'd1278, 20'd2418, 20'd4096
  };
  localparam logic [319:0] STEPS_13 = {
    60'd0,
    20'd3, 20'd5, 20'd10, 20'd20, 20'd41, 20'd81, 20'd163,
    20'd326, 20'd651, 20'd1297, 20'd2555, 20'd4836, 20'd8192
  };
  localparam logic [319:0] STEPS_14 = {
    40'd0,
    20'd3, 20'd5, 20'd10, 20'd20, 20'd41, 20'd81, 20'd163,
    20'd326, 20'd652, 20'd1302, 20'd2594, 20'd5110, 20'd9672, 20'd16384
  };
  localparam logic [319:0] STEPS_15 = {
    20'd0,
    20'd3, 20'd5, 20'd10, 20'd20, 20'd41, 20'd81, 20'd163, 20'd326,
    20'd652, 20'd1303, 20'd2604, 20'd5188, 20'd10221, 20'd19344, 20'd32768
  };
  localparam logic [319:0] STEPS_16 = {
    20'd3, 20'd5, 20'd10, 20'd20, 20'd41, 20'd81, 20'd163, 20'd326,
    20'd652, 20'd1304, 20'd2607, 20'd5208, 20'd10377, 20'd20442, 20'd38688, 20'd65536
  };
  localparam logic [319:0] STEPS =
    (ROTATOR_STAGES == 12) ? STEPS_12 :
    (ROTATOR_STAGES == 13) ? STEPS_13 :
    (ROTATOR_STAGES == 15) ? STEPS_15 :
    (ROTATOR_STAGES == 16) ? STEPS_16 :
    STEPS_14;

  // Gain constant K rounds to 28141 for every legal stage count, so one value
  // serves all of them. It is applied in signed digits as
  // 7 * 2^12 - 33 * 2^4 - 3, one short product per term.
  localparam logic signed [3:0] GAIN_HIGH = 4'sd7;
  localparam logic signed [6:0] GAIN_MIDDLE = 7'sd33;
  localparam logic signed [2:0] GAIN_LOW = 3'sd3;

  logic [ANGLE_WIDTH-1:0]        shifted_angle;
  logic [1:0]                    quadrant;
  logic signed [ANGLE_WIDTH-1:0] residual_start;
  logic [31:0]                   element_start;
  logic signed [19:0]            in_phase;
  logic signed [19:0]            quadrature;

  logic signed [19:0]            x_stage [ROTATOR_STAGES+1];
  logic signed [19:0]            y_stage [ROTATOR_STAGES+1];
  logic signed [ANGLE_WIDTH-1:0] residual [ROTATOR_STAGES];

  logic signed [22:0]            x_high;
  logic signed [25:0]            x_middle;
  logic signed [21:0]            x_low;
  logic signed [22:0]            y_high;
  logic signed [25:0]            y_middle;
  logic signed [21:0]            y_low;
  logic signed [17:0]            x_scaled;
  logic signed [17:0]            y_scaled;
  logic [15:0]                   x_out;
  logic [15:0]                   y_out;

  // Split the negated angle into quadrant and residual
  assign shifted_angle = ~angle + ANGLE_WIDTH'(2 ** (ANGLE_WIDTH - 3) + 1);

  always_ff @(posedge clk) begin
    quadrant       <= shifted_angle[ANGLE_WIDTH-1:ANGLE_WIDTH-2];
    residual_start <= {{3{~shifted_angle[ANGLE_WIDTH-3]}}, shifted_angle[ANGLE_WIDTH-4:0]};
    element_start  <= element_in;
  end

  // Turn by whole quarter turns
  assign in_phase   = {{2{element_start[15]}}, element_start[15:0], 2'b00};
  assign quadrature = {{2{element_start[31]}}, element_start[31:16], 2'b00};

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        x_stage[0] <= in_phase;
        y_stage[0] <= quadrature;
      end
      2'd1: begin
        x_stage[0] <= -quadrature;
        y_stage[0] <= in_phase;
      end
      2'd2: begin
        x_stage[0] <= -in_phase;
        y_stage[0] <= -quadrature;
      end
      default: begin
        x_stage[0] <= quadrature;
        y_stage[0] <= -in_phase;
      end
    endcase
    residual[0] <= residual_start;
  end

  // Micro-rotations
  for (genvar i = 0; i < ROTATOR_STAGES; i++) begin : g_stage
    localparam logic signed [ANGLE_WIDTH-1:0] STEP = ANGLE_WIDTH'(STEPS[20*i +: 20]);

    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic               positive;

    assign x_shifted = x_stage[i] >>> i;
    assign y_shifted = y_stage[i] >>> i;
    assign positive  = ~residual[i][ANGLE_WIDTH-1];

    always_ff @(posedge clk) begin
      if (positive) begin
        x_stage[i+1] <= x_stage[i] - y_shifted;
        y_stage[i+1] <= y_stage[i] + x_shifted;
      end else begin
        x_stage[i+1] <= x_stage[i] + y_shifted;
        y_stage[i+1] <= y_stage[i] - x_shifted;
      end
    end

    if (i < ROTATOR_STAGES - 1) begin : g_residual
      always_ff @(posedge clk) begin
        if (positive) begin
          residual[i+1] <= residual[i] - STEP;
        end else begin
          residual[i+1] <= residual[i] + STEP;
        end
      end
    end
  end

  // Form the gain terms
  always_ff @(posedge clk) begin
    x_high   <= 23'(x_stage[ROTATOR_STAGES] * GAIN_HIGH);
    x_middle <= 26'(x_stage[ROTATOR_STAGES] * GAIN_MIDDLE);
    x_low    <= 22'(x_stage[ROTATOR_STAGES] * GAIN_LOW);
    y_high   <= 23'(y_stage[ROTATOR_STAGES] * GAIN_HIGH);
    y_middle <= 26'(y_stage[ROTATOR_STAGES] * GAIN_MIDDLE);
    y_low    <= 22'(y_stage[ROTATOR_STAGES] * GAIN_LOW);
  end

  // Sum the terms and round
  always_ff @(posedge clk) begin
    x_scaled <= 18'(((36'(x_high) <<< 12) - (36'(x_middle) <<< 4) - 36'(x_low) + 36'sd131072) >>> 18);
    y_scaled <= 18'(((36'(y_high) <<< 12) - (36'(y_middle) <<< 4) - 36'(y_low) + 36'sd131072) >>> 18);
  end

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    x_out <= saturate(x_scaled);
    y_out <= saturate(y_scaled);
  end

  assign element_out = {y_out, x_out};

endmodule
