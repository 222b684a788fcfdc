// Kept calibration terms

module tdoa_fit_terms (
  input  logic              clk,
  input  logic              reset,

  input  logic              step,
  input  logic              step_write,
  input  logic [31:0]       step_a,
  input  logic [31:0]       step_b,
  input  logic [31:0]       step_c,
  output logic [31:0]       head_a,
  output logic [31:0]       head_b,
  output logic [31:0]       head_c,

  input  logic              commit,
  input  logic [3:0]        commit_keep,
  input  logic [9:0]        commit_start,
  input  logic [10:0]       commit_end,

  input  logic [9:0]        sounding_start,
  input  logic [10:0]       sounding_end,
  output logic [3:0]        outside_span,
  output logic [3:0]        calibrated
);

  localparam int CHAINS = 16;

  logic [95:0] ring       [CHAINS];
  logic [9:0]  span_start [4];
  logic [10:0] span_end   [4];

  // Turn the ring
  // Chain j of a fit or a conversion always meets the same entry at the head,
  // whatever the ring's position after a reset.
  always_ff @(posedge clk) begin
    if (step) begin
      for (int i = 0; i < CHAINS - 1; i++) begin
        ring[i] <= ring[i + 1];
      end
      ring[CHAINS - 1] <= step_write ? {step_c, step_b, step_a} : ring[0];
    end
  end

  assign head_a = ring[0][31:0];
  assign head_b = ring[0][63:32];
  assign head_c = ring[0][95:64];

  // Keep the spans
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (commit && commit_keep[p]) begin
        span_start[p] <= commit_start;
        span_end[p]   <= commit_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      calibrated <= '0;
    end else if (commit) begin
      calibrated <= calibrated | commit_keep;
    end
  end

  // Compare the sounding span
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      outside_span[p] = sounding_start < span_start[p] || sounding_end > span_end[p];
    end
  end

endmodule
