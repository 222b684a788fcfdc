// Fit CORDIC iteration

module tdoa_fit_cordic_stage #(
  parameter int          SHIFT = 0,
  parameter logic [19:0] ANGLE = 20'd0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic               in_rotate,
  input  logic signed [18:0] in_x,
  input  logic signed [18:0] in_y,
  input  logic        [19:0] in_z,
  output logic               out_valid,
  output logic               out_rotate,
  output logic signed [18:0] out_x,
  output logic signed [18:0] out_y,
  output logic        [19:0] out_z
);

  logic               counterclockwise;
  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;

  // Pick the direction
  // Rotation mode drives z towards 0, vectoring mode drives y towards 0.
  assign counterclockwise = in_rotate ? !in_z[19] : in_y[18];

  assign x_shifted = in_x >>> SHIFT;
  assign y_shifted = in_y >>> SHIFT;

  // Step the vector
  always_ff @(posedge clk) begin
    if (counterclockwise) begin
      out_x <= in_x - y_shifted;
      out_y <= in_y + x_shifted;
      out_z <= in_z - ANGLE;
    end else begin
      out_x <= in_x + y_shifted;
      out_y <= in_y - x_shifted;
      out_z <= in_z + ANGLE;
    end
    out_rotate <= in_rotate;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
