// Toggle handshake between clocks

module tdoa_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             request_synced;
  logic [WIDTH-1:0] held_data;

  // Source side
  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      request <= 1'b0;
    end else if (src_send && !src_busy) begin
      request <= ~request;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_send && !src_busy) begin
      held_data <= src_data;
    end
  end

  tdoa_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign src_busy = src_reset | (request != acknowledge_synced);

  // Destination side
  tdoa_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      dst_valid   <= request_synced != acknowledge;
    end
  end

  // Capture the held word once the request edge has passed both synchronizer
  // stages, which is at least two destination cycles after it was loaded.
  always_ff @(posedge dst_clk) begin
    if (!dst_reset && request_synced != acknowledge) begin
      dst_data <= held_data;
    end
  end

endmodule
