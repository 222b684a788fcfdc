// Fit CORDIC

module tdoa_fit_cordic (
  input  logic        clk,
  input  logic        reset,

  input  logic        vector_valid,
  input  logic [15:0] vector_i,
  input  logic [15:0] vector_q,

  input  logic        rotate_valid,
  input  logic [5:0]  rotate_index,

  output logic        out_valid,
  output logic        out_rotate,
  output logic [15:0] out_angle,
  output logic [13:0] out_cosine,
  output logic [13:0] out_sine
);

  localparam int ITERATIONS = 16;

  // Start of a twiddle rotation: round(2^17 / G)
  localparam logic signed [18:0] ROTATE_START = 19'sd79594;

  // Angles round(atan(2^-i) / (2 pi) * 2^20)
  localparam logic [19:0] ANGLES [ITERATIONS] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  logic               stage_valid  [ITERATIONS + 1];
  logic               stage_rotate [ITERATIONS + 1];
  logic signed [18:0] stage_x      [ITERATIONS + 1];
  logic signed [18:0] stage_y      [ITERATIONS + 1];
  logic        [19:0] stage_z      [ITERATIONS + 1];

  logic signed [18:0] element_i;
  logic signed [18:0] element_q;
  logic signed [14:0] rounded_x;
  logic signed [14:0] rounded_y;

  assign element_i = 19'(signed'(vector_i));
  assign element_q = 19'(signed'(vector_q));

  // Load the first stage
  // An element in the left half plane is turned by half a turn first.
  always_ff @(posedge clk) begin
    if (rotate_valid) begin
      stage_x[0] <= ROTATE_START;
      stage_y[0] <= '0;
      stage_z[0] <= {2'b00, rotate_index, 12'd0};
    end else if (element_i < 0) begin
      stage_x[0] <= -element_i;
      stage_y[0] <= -element_q;
      stage_z[0] <= 20'h80000;
    end else begin
      stage_x[0] <= element_i;
      stage_y[0] <= element_q;
      stage_z[0] <= '0;
    end
    stage_rotate[0] <= rotate_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= vector_valid || rotate_valid;
    end
  end

  // Iterations
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
    tdoa_fit_cordic_stage #(
      .SHIFT (i),
      .ANGLE (ANGLES[i])
    ) u_stage (
      .clk        (clk),
      .reset      (reset),
      .in_valid   (stage_valid[i]),
      .in_rotate  (stage_rotate[i]),
      .in_x       (stage_x[i]),
      .in_y       (stage_y[i]),
      .in_z       (stage_z[i]),
      .out_valid  (stage_valid[i + 1]),
      .out_rotate (stage_rotate[i + 1]),
      .out_x      (stage_x[i + 1]),
      .out_y      (stage_y[i + 1]),
      .out_z      (stage_z[i + 1])
    );
  end

  // Round the results
  assign rounded_x = 15'((stage_x[ITERATIONS] + 19'sd8) >>> 4);
  assign rounded_y = 15'((stage_y[ITERATIONS] + 19'sd8) >>> 4);

  always_ff @(posedge clk) begin
    out_angle  <= stage_z[ITERATIONS][19:4] + 16'(stage_z[ITERATIONS][3]);
    out_cosine <= rounded_x < 0 ? 14'd0 : rounded_x[13:0];
    out_sine   <= rounded_y < 0 ? 14'd0 : rounded_y[13:0];
    out_rotate <= stage_rotate[ITERATIONS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[ITERATIONS];
    end
  end

endmodule
