// Delay profile writer

module tdoa_profile_writer (
  input  logic         clk,
  input  logic         reset,

  input  logic         profile_clear,
  input  logic [1:0]   profile_panel,
  input  logic         bin_valid,
  input  logic [7:0]   bin_index,
  input  logic [127:0] bin_data,

  output logic         write,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         busy,
  output logic [31:0]  peak [4]
);

  // Register the bins, which arrive over a long route from the engine
  logic         bin_held_valid;
  logic [7:0]   bin_held_index;
  logic [1:0]   bin_held_panel;
  logic [127:0] bin_held_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_held_valid <= 1'b0;
    end else begin
      bin_held_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_held_index <= bin_index;
    bin_held_panel <= profile_panel;
    bin_held_data  <= bin_data;
  end

  // Form the bin power
  logic [33:0] power_sum;

  tdoa_profile_power u_power (
    .clk      (clk),
    .bin_data (bin_held_data),
    .power    (power_sum)
  );

  // Carry the bin tags
  logic [2:1] valid_pipe;
  logic [7:0] index_pipe [1:2];
  logic [1:0] panel_pipe [1:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= 2'd0;
    end else begin
      valid_pipe <= {valid_pipe[1], bin_held_valid};
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[1] <= bin_held_index;
    panel_pipe[1] <= bin_held_panel;
    index_pipe[2] <= index_pipe[1];
    panel_pipe[2] <= panel_pipe[1];
  end

  // Saturate the power
  logic [31:0] power;

  assign power = (power_sum > 34'h0_ffff_ffff) ? 32'hffff_ffff : power_sum[31:0];

  // Track each panel's peak
  for (genvar panel = 0; panel < 4; panel++) begin : g_peak
    logic        clear;
    logic        update;
    logic [31:0] base;

    assign clear  = profile_clear && profile_panel == 2'(panel);
    assign update = valid_pipe[2] && panel_pipe[2] == 2'(panel);
    assign base   = clear ? 32'd0 : peak[panel];

    always_ff @(posedge clk) begin
      if (reset) begin
        peak[panel] <= 32'd0;
      end else if (update && power > base) begin
        peak[panel] <= power;
      end else begin
        peak[panel] <= base;
      end
    end
  end

  // Register the power
  logic        power_valid;
  logic [31:0] power_held;
  logic [7:0]  power_index;
  logic [1:0]  power_panel;

  always_ff @(posedge clk) begin
    if (reset) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= valid_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    power_held  <= power;
    power_index <= index_pipe[2];
    power_panel <= panel_pipe[2];
  end

  // Gather four bins per word. Two words are open at a time, told apart by
  // bin bit 7, and each is written when its lane 3 bin arrives, which the
  // engine sends last.
  logic [31:0] gathered [2][3];
  logic        bank;
  logic [1:0]  lane;

  assign bank = power_index[7];
  assign lane = power_index[1:0];

  always_ff @(posedge clk) begin
    if (power_valid && lane != 2'd3) begin
      gathered[bank][lane] <= power_held;
    end
  end

  assign write         = power_valid && lane == 2'd3;
  assign write_address = {power_panel, power_index[7:2]};
  assign write_data    = {power_held, gathered[bank][2], gathered[bank][1], gathered[bank][0]};

  assign busy = bin_valid | bin_held_valid | (|valid_pipe) | power_valid;

endmodule
