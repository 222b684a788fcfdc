// Sequence and chain term buffer

module tdoa_term_buffer (
  input  logic        clk,
  input  logic        reset,

  input  logic        load_first,
  input  logic        load_second,
  input  logic [63:0] beat,
  output logic [31:0] seq_phase,
  output logic [31:0] seq_step,
  output logic [31:0] seq_second,

  input  logic        conv_valid,
  input  logic [1:0]  conv_panel,
  input  logic [1:0]  conv_chain,
  input  logic [31:0] conv_p,
  input  logic [31:0] conv_s,
  input  logic [31:0] conv_d,

  output logic        term_write,
  output logic [1:0]  term_panel,
  output logic [3:0]  term_address,
  output logic [31:0] term_data
);

  logic [1:0]  step;
  logic [1:0]  chain;
  logic [31:0] held_s;
  logic [31:0] held_d;

  // Hold the descriptor sequence terms
  always_ff @(posedge clk) begin
    if (load_first) begin
      seq_phase <= beat[31:0];
      seq_step  <= beat[63:32];
    end
    if (load_second) begin
      seq_second <= beat[31:0];
    end
  end

  // Write P, S and D of a chain on three cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      step       <= 2'd0;
      term_write <= 1'b0;
    end else if (conv_valid) begin
      step       <= 2'd1;
      term_write <= 1'b1;
    end else if (step == 2'd2) begin
      step       <= 2'd0;
    end else if (step == 2'd1) begin
      step       <= 2'd2;
    end else begin
      term_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (conv_valid) begin
      held_s       <= conv_s;
      held_d       <= conv_d;
      chain        <= conv_chain;
      term_panel   <= conv_panel;
      term_address <= {2'd0, conv_chain};
      term_data    <= conv_p;
    end else if (step == 2'd1) begin
      term_address <= {2'd1, chain};
      term_data    <= held_s;
    end else if (step == 2'd2) begin
      term_address <= {2'd2, chain};
      term_data    <= held_d;
    end
  end

endmodule
