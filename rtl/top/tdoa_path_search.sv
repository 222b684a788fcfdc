// First-path search

module tdoa_path_search (
  input  logic         clk,
  input  logic         reset,

  input  logic         search_start,
  input  logic [1:0]   search_panel,
  input  logic [7:0]   search_threshold,
  input  logic         writer_busy,
  input  logic [31:0]  peak [4],

  output logic         read,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic [127:0] read_data,

  output logic         search_done,
  output logic [15:0]  result_delay,
  output logic [15:0]  result_peak
);

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    THRESHOLD,
    SCAN_READ,
    SCAN_CHECK,
    CLIMB,
    CLIMB_READ,
    CLIMB_CHECK,
    BELOW_READ,
    BELOW_CHECK,
    ABOVE_READ,
    ABOVE_CHECK,
    TERMS,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic [1:0]  panel;
  logic [7:0]  threshold;
  logic [31:0] peak_held;
  logic [2:0]  bit_count;
  logic [39:0] product;
  logic [31:0] limit;
  logic [5:0]  scan_count;
  logic [7:0]  position;
  logic [31:0] current;
  logic [31:0] below;
  logic [31:0] above;
  logic [31:0] word [4];
  logic        ahead;
  logic [31:0] read_bin [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign read_bin[lane] = read_data[32*lane +: 32];
  end

  // Window position w is bin w + 224 modulo 256
  logic [7:0] bin_next;
  logic [7:0] bin_below;
  logic [5:0] scan_word;

  assign bin_next  = position + 8'd225;
  assign bin_below = position + 8'd223;
  assign scan_word = scan_count + 6'd56;
  assign limit     = product[39:8];

  // Compare the next bin while climbing. At the last lane of a word the
  // next word is read first, and ahead marks that it has arrived.
  logic [1:0]  next_lane;
  logic [31:0] candidate;
  logic        rises;
  logic        need_word;

  assign next_lane = position[1:0] + 2'd1;
  assign candidate = word[next_lane];
  assign rises     = candidate > current;
  assign need_word = position[1:0] == 2'd3 && !ahead;

  // Compare the scanned word with the threshold. Lane 3 is taken when no
  // lane reaches it, so a window in which no bin reaches the limit ends at
  // w = 255, the last bin scanned.
  logic [3:0] reaches;
  logic [1:0] first_lane;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      reaches[lane] = read_bin[lane] >= limit;
    end
  end

  always_comb begin
    if (reaches[0]) begin
      first_lane = 2'd0;
    end else if (reaches[1]) begin
      first_lane = 2'd1;
    end else if (reaches[2]) begin
      first_lane = 2'd2;
    end else begin
      first_lane = 2'd3;
    end
  end

  // Read the profile memory
  assign read = (state == SCAN_READ) || (state == CLIMB_READ)
             || (state == BELOW_READ) || (state == ABOVE_READ);

  always_comb begin
    case (state)
      SCAN_READ:  read_address = {panel, scan_word};
      BELOW_READ: read_address = {panel, bin_below[7:2]};
      default:    read_address = {panel, bin_next[7:2]};
    endcase
  end

  // Register the interpolation terms
  logic               negative;
  logic [31:0]        numerator_size;
  logic signed [34:0] denominator;
  logic               positive;
  logic               divider_busy;
  logic               divider_done;
  logic [7:0]         quotient;

  always_ff @(posedge clk) begin
    if (state == TERMS) begin
      negative       <= above < below;
      numerator_size <= (above < below) ? below - above : above - below;
      denominator    <= signed'({2'b0, current, 1'b0}) - signed'({3'b0, below}) - signed'({3'b0, above});
    end
  end

  assign positive = !denominator[34] && denominator != 35'sd0;

  tdoa_path_divider u_divider (
    .clk      (clk),
    .reset    (reset),
    .start    (state == DIVIDE && positive && !divider_busy),
    .dividend ({numerator_size, 6'd0}),
    .divisor  (denominator[33:0]),
    .done     (divider_done),
    .quotient (quotient)
  );

  // Clamp the fraction and form the delay
  logic [6:0]         fraction_size;
  logic signed [15:0] fraction;
  logic signed [15:0] delay;

  always_comb begin
    if (!positive) begin
      fraction_size = 7'd0;
    end else if (quotient > 8'd64) begin
      fraction_size = 7'd64;
    end else begin
      fraction_size = quotient[6:0];
    end
  end

  assign fraction = negative ? -16'(fraction_size) : 16'(fraction_size);
  assign delay    = ((16'(position) - 16'sd32) <<< 7) + fraction;

  // Step the search
  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      divider_busy <= 1'b0;
      search_done  <= 1'b0;
    end else begin
      search_done <= 1'b0;
      case (state)
        IDLE: begin
          if (search_start) begin
            state <= SETTLE;
          end
        end
        // Wait until the writer has drained, so that the peak and the last
        // word of the panel are in place.
        SETTLE: begin
          if (!writer_busy) begin
            state <= THRESHOLD;
          end
        end
        THRESHOLD: begin
          if (bit_count == 3'd0) begin
            state <= SCAN_READ;
          end
        end
        SCAN_READ: begin
          if (read_grant) begin
            state <= SCAN_CHECK;
          end
        end
        SCAN_CHECK: begin
          if (reaches != 4'd0 || scan_count == 6'd63) begin
            state <= CLIMB;
          end else begin
            state <= SCAN_READ;
          end
        end
        CLIMB: begin
          if (position == 8'd255) begin
            state <= BELOW_READ;
          end else if (need_word) begin
            state <= CLIMB_READ;
          end else if (!rises) begin
            state <= BELOW_READ;
          end
        end
        CLIMB_READ: begin
          if (read_grant) begin
            state <= CLIMB_CHECK;
          end
        end
        CLIMB_CHECK: begin
          state <= CLIMB;
        end
        BELOW_READ: begin
          if (read_grant) begin
            state <= BELOW_CHECK;
          end
        end
        BELOW_CHECK: begin
          state <= ABOVE_READ;
        end
        ABOVE_READ: begin
          if (read_grant) begin
            state <= ABOVE_CHECK;
          end
        end
        ABOVE_CHECK: begin
          state <= TERMS;
        end
        TERMS: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (!positive) begin
            state <= FINISH;
          end else if (!divider_busy) begin
            divider_busy <= 1'b1;
          end else if (divider_done) begin
            divider_busy <= 1'b0;
            state        <= FINISH;
          end
        end
        FINISH: begin
          search_done <= 1'b1;
          state       <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Latch the request
  always_ff @(posedge clk) begin
    if (state == IDLE && search_start) begin
      panel     <= search_panel;
      threshold <= search_threshold;
    end
  end

  // Multiply the peak by the threshold, most significant bit first
  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      peak_held <= peak[panel];
      product   <= 40'd0;
      bit_count <= 3'd7;
    end else if (state == THRESHOLD) begin
      product   <= (product << 1) + (threshold[bit_count] ? 40'(peak_held) : 40'd0);
      bit_count <= bit_count - 3'd1;
    end
  end

  // Track the window position and its bins
  always_ff @(posedge clk) begin
    case (state)
      THRESHOLD: begin
        scan_count <= 6'd0;
      end
      SCAN_CHECK: begin
        scan_count <= scan_count + 6'd1;
        position   <= {scan_count, first_lane};
        current    <= read_bin[first_lane];
        word       <= read_bin;
        ahead      <= 1'b0;
      end
      CLIMB: begin
        if (position != 8'd255 && !need_word && rises) begin
          position <= position + 8'd1;
          current  <= candidate;
          ahead    <= 1'b0;
        end
      end
      CLIMB_CHECK: begin
        word  <= read_bin;
        ahead <= 1'b1;
      end
      BELOW_CHECK: begin
        below <= read_bin[bin_below[1:0]];
      end
      ABOVE_CHECK: begin
        above <= read_bin[bin_next[1:0]];
      end
      default: begin
      end
    endcase
  end

  // Hold the result
  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      result_delay <= delay;
      result_peak  <= peak_held[31:16];
    end
  end

endmodule
