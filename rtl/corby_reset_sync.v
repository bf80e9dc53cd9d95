// Reset synchronizer with an active-high registered output.
module corby_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset
);

  logic reset_synced;

  // Assertion and release both pass the two stages, so the output only moves on a clock edge.
  corby_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (~rst_n_in),
    .q  (reset_synced)
  );

  // Scan takes the reset straight from the pin
  assign reset = test_mode ? ~rst_n_in : reset_synced;

endmodule
