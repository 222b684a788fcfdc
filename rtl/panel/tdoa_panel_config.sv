// Configuration holding registers

module tdoa_panel_config (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              cfg_we,
  input  logic [3:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  input  logic              cfg_commit,
  output logic              cfg_busy,

  input  logic              panel_clk,
  input  logic              panel_reset,
  output logic              config_valid,
  output logic [3:0][31:0]  phase_start,
  output logic [3:0][31:0]  step_start,
  output logic [3:0][31:0]  second_difference,
  output logic              config_arm,
  output logic [1:0]        config_tag,
  output logic [7:0]        config_symbol,
  output logic [9:0]        config_start,
  output logic [1:0]        config_comb_minus1
);

  localparam int CONTROL_WIDTH = 23;
  localparam int SET_WIDTH = 384 + CONTROL_WIDTH;

  logic [3:0][31:0]         held_phase;
  logic [3:0][31:0]         held_step;
  logic [3:0][31:0]         held_second;
  logic [CONTROL_WIDTH-1:0] held_control;
  logic [SET_WIDTH-1:0]     panel_set;
  logic                     write_enable;
  logic                     handshake_busy;
  logic                     busy;

  // Write the holding registers, never while in reset
  assign write_enable = cfg_we & ~core_reset;

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (write_enable && cfg_addr == 4'(c)) begin
        held_phase[c] <= cfg_wdata;
      end
      if (write_enable && cfg_addr == 4'(c + 4)) begin
        held_step[c] <= cfg_wdata;
      end
      if (write_enable && cfg_addr == 4'(c + 8)) begin
        held_second[c] <= cfg_wdata;
      end
    end
    if (write_enable && cfg_addr == 4'd12) begin
      held_control <= {cfg_wdata[27:16], cfg_wdata[15:8], cfg_wdata[2:0]};
    end
  end

  // Move the committed set to the panel clock
  tdoa_handshake #(
    .WIDTH (SET_WIDTH)
  ) u_handshake (
    .src_clk   (core_clk),
    .src_reset (core_reset),
    .src_send  (cfg_commit),
    .src_data  ({held_control, held_second, held_step, held_phase}),
    .src_busy  (handshake_busy),
    .dst_clk   (panel_clk),
    .dst_reset (panel_reset),
    .dst_valid (config_valid),
    .dst_data  (panel_set)
  );

  // Drive cfg_busy from a register, so that the port sees one gate. The flag
  // falls one cycle after the acknowledge returns.
  always_ff @(posedge core_clk) begin
    busy <= handshake_busy | cfg_commit;
  end

  assign cfg_busy = busy | core_reset;

  // Unpack the set
  assign phase_start        = panel_set[127:0];
  assign step_start         = panel_set[255:128];
  assign second_difference  = panel_set[383:256];
  assign config_arm         = panel_set[384];
  assign config_tag         = panel_set[386:385];
  assign config_symbol      = panel_set[394:387];
  assign config_start       = panel_set[404:395];
  assign config_comb_minus1 = panel_set[406:405];

endmodule
