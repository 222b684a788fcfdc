// Fit angle reader and moments

module tdoa_fit_moments (
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  output logic                busy,

  output logic                cap_read,
  output logic [1:0]          cap_panel,
  output logic [7:0]          cap_address,
  input  logic [127:0]        cap_data,

  output logic                vector_valid,
  output logic [15:0]         vector_i,
  output logic [15:0]         vector_q,
  input  logic                angle_valid,
  input  logic [15:0]         angle,

  output logic                moments_valid,
  input  logic                moments_taken,
  input  logic                moments_busy,
  output logic signed [31:0]  moment0,
  output logic signed [38:0]  moment1,
  output logic signed [45:0]  moment2
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  chain;
  logic [1:0]  lane_delay [2];
  logic        read_delay [2];
  logic [31:0] element;

  logic [7:0]         angle_index;
  logic [15:0]        previous_angle;
  logic               difference_valid;
  logic               difference_first;
  logic               difference_last;
  logic [15:0]        difference;
  logic               unwrap_valid;
  logic               unwrap_first;
  logic               unwrap_last;
  logic signed [23:0] unwrapped;
  logic               first_sum_valid;
  logic               first_sum_first;
  logic               first_sum_last;
  logic signed [31:0] first_sum;
  logic               second_sum_valid;
  logic               second_sum_first;
  logic               second_sum_last;
  logic signed [37:0] second_sum;
  logic signed [43:0] third_sum;
  logic               sums_done;
  logic               combine_step;
  logic               combine_pending;
  logic signed [39:0] partial_square;
  logic signed [45:0] partial_linear;

  assign busy = state != IDLE || sums_done || combine_pending || moments_valid;

  // Issue the reads of one chain
  always_ff @(posedge clk) begin
    if (reset) begin
      state    <= IDLE;
      chain    <= '0;
      cap_read <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state    <= READ;
            chain    <= '0;
            cap_read <= 1'b1;
          end
        end
        READ: begin
          if (cap_address == 8'd255) begin
            state    <= DRAIN;
            cap_read <= 1'b0;
          end
        end
        DRAIN: begin
          if (moments_taken) begin
            if (chain == 4'd15) begin
              state <= IDLE;
            end else begin
              state    <= READ;
              chain    <= chain + 4'd1;
              cap_read <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cap_panel = chain[3:2];

  always_ff @(posedge clk) begin
    if (cap_read) begin
      cap_address <= cap_address + 8'd1;
    end else begin
      cap_address <= '0;
    end
  end

  // Follow the read latency
  always_ff @(posedge clk) begin
    if (reset) begin
      read_delay[0] <= 1'b0;
      read_delay[1] <= 1'b0;
    end else begin
      read_delay[0] <= cap_read;
      read_delay[1] <= read_delay[0];
    end
  end

  always_ff @(posedge clk) begin
    lane_delay[0] <= chain[1:0];
    lane_delay[1] <= lane_delay[0];
  end

  // Select the chain
  assign element      = cap_data[32 * lane_delay[1] +: 32];
  assign vector_valid = read_delay[1];
  assign vector_i     = element[15:0];
  assign vector_q     = element[31:16];

  // Difference of neighbouring angles
  always_ff @(posedge clk) begin
    if (reset) begin
      angle_index      <= '0;
      difference_valid <= 1'b0;
    end else begin
      if (start) begin
        angle_index <= '0;
      end else if (angle_valid) begin
        angle_index <= angle_index + 8'd1;
      end
      difference_valid <= angle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (angle_valid) begin
      previous_angle   <= angle;
      difference       <= angle - (angle_index == 8'd0 ? 16'd0 : previous_angle);
      difference_first <= angle_index == 8'd0;
      difference_last  <= angle_index == 8'd255;
    end
  end

  // Unwrap
  always_ff @(posedge clk) begin
    if (reset) begin
      unwrap_valid <= 1'b0;
    end else begin
      unwrap_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      unwrapped    <= (difference_first ? 24'sd0 : unwrapped) + 24'(signed'(difference));
      unwrap_first <= difference_first;
      unwrap_last  <= difference_last;
    end
  end

  // Cascaded sums
  // The third sum of u(k) gives the second moment without a multiplier.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_sum_valid  <= 1'b0;
      second_sum_valid <= 1'b0;
      sums_done        <= 1'b0;
    end else begin
      first_sum_valid  <= unwrap_valid;
      second_sum_valid <= first_sum_valid;
      if (second_sum_valid && second_sum_last) begin
        sums_done <= 1'b1;
      end else if (combine_step) begin
        sums_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unwrap_valid) begin
      first_sum       <= (unwrap_first ? 32'sd0 : first_sum) + 32'(unwrapped);
      first_sum_first <= unwrap_first;
      first_sum_last  <= unwrap_last;
    end
    if (first_sum_valid) begin
      second_sum       <= (first_sum_first ? 38'sd0 : second_sum) + 38'(first_sum);
      second_sum_first <= first_sum_first;
      second_sum_last  <= first_sum_last;
    end
    if (second_sum_valid) begin
      third_sum <= (second_sum_first ? 44'sd0 : third_sum) + 44'(second_sum);
    end
  end

  // Combine the sums into moments
  // M1 = 256 A - B and M2 = (2 C - B) + 512 (128 A - B).
  assign combine_step = sums_done && !moments_busy && !moments_valid && !combine_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      combine_pending <= 1'b0;
      moments_valid   <= 1'b0;
    end else begin
      combine_pending <= combine_step;
      if (combine_pending) begin
        moments_valid <= 1'b1;
      end else if (moments_taken) begin
        moments_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (combine_step) begin
      moment0        <= first_sum;
      moment1        <= (39'(first_sum) <<< 8) - 39'(second_sum);
      partial_linear <= (46'(third_sum) <<< 1) - 46'(second_sum);
      partial_square <= (40'(first_sum) <<< 7) - 40'(second_sum);
    end
    if (combine_pending) begin
      moment2 <= partial_linear + (46'(partial_square) <<< 9);
    end
  end

endmodule
