// Reset synchronizer with an active-high registered output.
module corby_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset
);

  logic reset_synced;
  logic reset_pin;
  logic function_mode;

  // Assertion and release both pass the two stages, so the output only moves on a clock edge.
  corby_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (reset_pin),
    .q  (reset_synced)
  );

  // Scan takes the reset straight from the pin. The bypass is a kit cell kept as written, because a
  // mapped mux gains a consensus term through which the raw reset reaches the logic in function mode.
  assign reset_pin = ~rst_n_in;
  assign function_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(reset_pin),
    .B1(function_mode),
    .B2(reset_synced),
    .Y (reset)
  );

endmodule
