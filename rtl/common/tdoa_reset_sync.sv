// Reset synchronizer

module tdoa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // Both edges of the raw reset are synchronized, so that no running
  // register sees a reset edge that is unrelated to its clock.
  tdoa_sync u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (reset)
  );

endmodule
