// Second-order phase accumulator

module tdoa_panel_phase #(
  parameter int ANGLE_WIDTH = 17
) (
  input  logic                   clk,
  input  logic                   load,
  input  logic                   advance,
  input  logic [31:0]            phase_start,
  input  logic [31:0]            step_start,
  input  logic [31:0]            second_difference,
  output logic [ANGLE_WIDTH-1:0] angle
);

  logic [31:0] phase;
  logic [31:0] step;

  // Load at arm, then step once per kept element
  always_ff @(posedge clk) begin
    if (load) begin
      phase <= phase_start;
      step  <= step_start;
    end else if (advance) begin
      phase <= phase + step;
      step  <= step + second_difference;
    end
  end

  // Round the phase of the element being kept to the rotator's width
  always_ff @(posedge clk) begin
    if (advance) begin
      angle <= phase[31 -: ANGLE_WIDTH] + ANGLE_WIDTH'(phase[31-ANGLE_WIDTH]);
    end
  end

endmodule
