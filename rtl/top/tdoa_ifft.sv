// IFFT engine

module tdoa_ifft (
  input  logic         clk,
  input  logic         reset,

  input  logic         start,
  output logic         busy,

  output logic         cap_read,
  output logic [7:0]   cap_address,
  input  logic [127:0] cap_data,

  input  logic         tw_write,
  input  logic [5:0]   tw_address,
  input  logic [27:0]  tw_data,

  output logic         bin_valid,
  output logic [7:0]   bin_index,
  output logic [127:0] bin_data
);

  // A pass may read seven cycles after the last read of the one before,
  // once the second word of its final pair is in the bank. The load needs
  // fewer, and the bin output drains in the same seven.
  localparam logic [7:0] SETTLE_LAST = 8'd6;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETTLE,
    BUTTERFLY,
    OUTPUT,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] stage;
  logic [7:0] count;

  assign busy = state != IDLE;

  // Sequence load, stages and output
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      stage <= 3'd0;
      count <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            count <= 8'd0;
          end
        end
        LOAD: begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            state <= SETTLE;
            stage <= 3'd0;
          end
        end
        SETTLE: begin
          count <= count + 8'd1;
          if (count == SETTLE_LAST) begin
            count <= 8'd0;
            state <= (stage == 3'd7) ? OUTPUT : BUTTERFLY;
          end
        end
        BUTTERFLY: begin
          count <= count + 8'd1;
          if (count == 8'd127) begin
            count <= 8'd0;
            stage <= stage + 3'd1;
            state <= SETTLE;
          end
        end
        OUTPUT: begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          count <= count + 8'd1;
          if (count == SETTLE_LAST) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Each word holds the pair (j, j + h) of the current stage, at address j
  // with bit 7 - s taken out. Butterflies j and j + h/2 run back to back,
  // and their results go into the same two words as the pairs (j, j + h/2)
  // and (j + h, j + 3h/2) of the next stage, so each pass works in place.
  logic [5:0] group;
  logic       odd;
  logic [6:0] low_mask;
  logic [6:0] pair_address;
  logic [6:0] twiddle_base;
  logic [6:0] twiddle_index;

  assign group         = count[6:1];
  assign odd           = count[0];
  assign low_mask      = (7'd1 << (3'd6 - stage)) - 7'd1;
  assign pair_address  = (({1'b0, group} & ~low_mask) << 1)
                       | ({6'd0, odd} << (3'd6 - stage))
                       | ({1'b0, group} & low_mask);
  assign twiddle_base  = ({6'd0, odd} << (3'd6 - stage)) | ({1'b0, group} & low_mask);
  assign twiddle_index = twiddle_base << stage;

  // Address a pair of the last stage, whose reads are spaced two cycles
  // apart to match the bin rate. Butterflies j, j + 64, j + 128 and j + 192
  // follow each other, so that every eight bins fill two profile words.
  logic [6:0] last_address;

  assign last_address = {count[2:1], count[7:3]};

  // Register the bank and twiddle reads
  logic       read;
  logic [6:0] read_address;
  logic       twiddle_read;
  logic [5:0] twiddle_address;
  logic       quadrant_issue;
  logic       odd_issue;
  logic       output_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      read <= 1'b0;
    end else begin
      read <= (state == BUTTERFLY) || (state == OUTPUT && !count[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == OUTPUT) begin
      read_address    <= last_address;
      twiddle_address <= 6'd0;
      quadrant_issue  <= 1'b0;
      odd_issue       <= 1'b0;
      output_issue    <= 1'b1;
    end else begin
      read_address    <= pair_address;
      twiddle_address <= twiddle_index[5:0];
      quadrant_issue  <= twiddle_index[6];
      odd_issue       <= odd;
      output_issue    <= 1'b0;
    end
  end

  assign twiddle_read = read;

  // Issue capture reads
  logic       cap_read_issue;
  logic [7:0] cap_address_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_read_issue <= 1'b0;
    end else begin
      cap_read_issue <= state == LOAD;
    end
  end

  always_ff @(posedge clk) begin
    cap_address_issue <= count;
  end

  assign cap_read    = cap_read_issue & ~reset;
  assign cap_address = cap_address_issue;

  // Align the load with the capture data
  logic [3:2] load_pipe;
  logic [7:0] load_address_delayed;
  logic [7:0] load_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pipe <= 2'd0;
    end else begin
      load_pipe <= {load_pipe[2], cap_read_issue};
    end
  end

  always_ff @(posedge clk) begin
    load_address_delayed <= cap_address_issue;
    load_address         <= load_address_delayed;
  end

  // Carry the tags along the lane pipeline
  logic [6:2] valid_pipe;
  logic [6:2] odd_pipe;
  logic [6:2] output_pipe;
  logic [3:2] quadrant_pipe;
  logic [6:0] address_pipe [2:6];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= 5'd0;
    end else begin
      valid_pipe <= {valid_pipe[5:2], read};
    end
  end

  always_ff @(posedge clk) begin
    odd_pipe        <= {odd_pipe[5:2], odd_issue};
    output_pipe     <= {output_pipe[5:2], output_issue};
    quadrant_pipe   <= {quadrant_pipe[2], quadrant_issue};
    address_pipe[2] <= read_address;
    for (int index = 3; index <= 6; index++) begin
      address_pipe[index] <= address_pipe[index - 1];
    end
  end

  // Register the twiddle load
  logic        twiddle_write;
  logic [5:0]  twiddle_write_address;
  logic [27:0] twiddle_write_data;
  logic [27:0] twiddle_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_write <= 1'b0;
    end else begin
      twiddle_write <= tw_write;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_write_address <= tw_address;
    twiddle_write_data    <= tw_data;
  end

  // The table is loaded only before the first start, so a load write
  // simply takes the port from the engine.
  tdoa_sram_64x28 u_twiddle (
    .clk        (clk),
    .enable     (twiddle_write | twiddle_read),
    .write      (twiddle_write),
    .address    (twiddle_write ? twiddle_write_address : twiddle_address),
    .write_data (twiddle_write_data),
    .read_data  (twiddle_word)
  );

  // Map the quarter wave to the twiddle terms. For t >= 64 the twiddle is
  // (-S, C), which turns s - c into S + C and s + c into C - S.
  logic [27:0]        twiddle_held;
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  logic signed [14:0] cosine;
  logic signed [15:0] sine_minus_cosine;
  logic signed [15:0] sine_plus_cosine;

  always_ff @(posedge clk) begin
    twiddle_held <= twiddle_word;
  end

  assign table_cosine = signed'({2'b0, twiddle_held[13:0]});
  assign table_sine   = signed'({2'b0, twiddle_held[27:14]});

  always_ff @(posedge clk) begin
    if (quadrant_pipe[3]) begin
      cosine            <= 15'(-table_sine);
      sine_minus_cosine <= table_sine + table_cosine;
      sine_plus_cosine  <= table_cosine - table_sine;
    end else begin
      cosine            <= 15'(table_cosine);
      sine_minus_cosine <= table_sine - table_cosine;
      sine_plus_cosine  <= table_sine + table_cosine;
    end
  end

  // Pair the results for write-back
  logic       result_even;
  logic       result_odd;
  logic       result_output;
  logic       second_pending;
  logic       output_pending;
  logic [6:0] held_address;
  logic       hold_first;
  logic       hold_second;
  logic       write_load;
  logic       write_first;
  logic       write_second;

  assign result_even   = valid_pipe[6] && !odd_pipe[6] && !output_pipe[6];
  assign result_odd    = valid_pipe[6] && odd_pipe[6] && !output_pipe[6];
  assign result_output = valid_pipe[6] && output_pipe[6];
  assign hold_first    = result_even || result_output;
  assign hold_second   = result_odd;
  assign write_load    = load_pipe[3];
  assign write_first   = result_odd;
  assign write_second  = second_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_pending <= 1'b0;
      output_pending <= 1'b0;
    end else begin
      second_pending <= result_odd;
      output_pending <= result_output;
    end
  end

  always_ff @(posedge clk) begin
    if (result_even || result_odd) begin
      held_address <= address_pipe[6];
    end
  end

  // Register the bank writes
  logic        write;
  logic [6:0]  write_address;
  logic [1:0]  write_halves;
  logic [63:0] write_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
    end else begin
      write <= write_load || write_first || write_second;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_address <= load_address[6:0];
      write_halves  <= load_address[7] ? 2'b10 : 2'b01;
    end else begin
      write_address <= held_address;
      write_halves  <= 2'b11;
    end
  end

  assign write_mask = {{32{write_halves[1]}}, {32{write_halves[0]}}};

  // Instantiate the lanes
  logic [31:0] lane_bin [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tdoa_ifft_lane u_lane (
      .clk               (clk),
      .read              (read),
      .read_address      (read_address),
      .write             (write),
      .write_address     (write_address),
      .write_mask        (write_mask),
      .load_data         (cap_data[32*lane +: 32]),
      .cosine            (cosine),
      .sine_minus_cosine (sine_minus_cosine),
      .sine_plus_cosine  (sine_plus_cosine),
      .hold_first        (hold_first),
      .hold_second       (hold_second),
      .write_load        (write_load),
      .write_first       (write_first),
      .write_second      (write_second),
      .output_first      (result_output),
      .output_second     (output_pending),
      .bin_data          (lane_bin[lane])
    );
  end

  assign bin_data = {lane_bin[3], lane_bin[2], lane_bin[1], lane_bin[0]};

  // Number the bins by bit reversal
  logic [7:0] position;
  logic [7:0] first_bin;
  logic       bin_valid_held;
  logic [7:0] bin_index_held;

  assign position = {address_pipe[6], 1'b0};

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      first_bin[bit_index] = position[7 - bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid_held <= 1'b0;
    end else begin
      bin_valid_held <= result_output || output_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (result_output) begin
      bin_index_held <= first_bin;
    end else if (output_pending) begin
      bin_index_held <= bin_index_held | 8'h80;
    end
  end

  assign bin_valid = bin_valid_held & ~reset;
  assign bin_index = bin_index_held;

endmodule
