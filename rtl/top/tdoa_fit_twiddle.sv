// Twiddle loader

module tdoa_fit_twiddle (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  output logic        busy,

  output logic        rotate_valid,
  output logic [5:0]  rotate_index,

  input  logic        result_valid,
  input  logic [13:0] result_cosine,
  input  logic [13:0] result_sine,

  output logic        tw_write,
  output logic [5:0]  tw_address,
  output logic [27:0] tw_data,
  output logic        tw_done
);

  logic       loading;
  logic       issuing;
  logic [5:0] issue_index;
  logic [5:0] write_index;

  assign busy         = loading;
  assign rotate_valid = issuing;
  assign rotate_index = issue_index;

  // Issue 64 rotations
  always_ff @(posedge clk) begin
    if (reset) begin
      issuing     <= 1'b0;
      issue_index <= '0;
    end else if (load && !loading) begin
      issuing     <= 1'b1;
      issue_index <= '0;
    end else if (issuing) begin
      issuing     <= issue_index != 6'd63;
      issue_index <= issue_index + 6'd1;
    end
  end

  // Track the load
  always_ff @(posedge clk) begin
    if (reset) begin
      loading     <= 1'b0;
      tw_done     <= 1'b0;
      tw_write    <= 1'b0;
      write_index <= '0;
    end else begin
      tw_write <= result_valid;
      if (load && !loading) begin
        loading     <= 1'b1;
        tw_done     <= 1'b0;
        write_index <= '0;
      end else if (result_valid) begin
        write_index <= write_index + 6'd1;
      end
      if (tw_write && tw_address == 6'd63) begin
        loading <= 1'b0;
        tw_done <= 1'b1;
      end
    end
  end

  // Register the table word
  always_ff @(posedge clk) begin
    if (result_valid) begin
      tw_address <= write_index;
      tw_data    <= {result_sine, result_cosine};
    end
  end

endmodule
