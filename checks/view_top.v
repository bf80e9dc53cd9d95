// Stand-in chip top that clocks one corby_ra and registers a few of its ports, for the view check.
module view_top (
  input  core_clk,
  input  reg_clk,
  input  fail_valid_in,
  input  sol_ready_in,
  input  reg_req_in,
  output fail_ready_out,
  output sol_valid_out,
  output reg_ack_out
);

  wire fail_valid;
  wire fail_ready;
  wire sol_valid;
  wire sol_ready;
  wire reg_req;
  wire reg_ack;

  // Fail stream
  DFFHQNx1_ASAP7_75t_R u_fail_valid (.CLK(core_clk), .D(fail_valid_in), .QN(fail_valid));
  DFFHQNx1_ASAP7_75t_R u_fail_ready (.CLK(core_clk), .D(fail_ready), .QN(fail_ready_out));

  // Solution port
  DFFHQNx1_ASAP7_75t_R u_sol_ready (.CLK(core_clk), .D(sol_ready_in), .QN(sol_ready));
  DFFHQNx1_ASAP7_75t_R u_sol_valid (.CLK(core_clk), .D(sol_valid), .QN(sol_valid_out));

  // Register port
  DFFHQNx1_ASAP7_75t_R u_reg_req (.CLK(reg_clk), .D(reg_req_in), .QN(reg_req));
  DFFHQNx1_ASAP7_75t_R u_reg_ack (.CLK(reg_clk), .D(reg_ack), .QN(reg_ack_out));

  corby_ra u_block (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .fail_valid (fail_valid),
    .fail_ready (fail_ready),
    .sol_valid  (sol_valid),
    .sol_ready  (sol_ready),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack)
  );

endmodule
