`timescale 1ns/1ps

module xprop_tb;

  localparam real REG_PERIOD = 5.0;
  localparam real RESET_TIME = 200.0;
  localparam int SETTLE_CORE = 8;  // core cycles after the pins rise before outputs must be known
  localparam int SETTLE_REG = 4;
  localparam int SOLUTION_WAIT = 6000;
  localparam string LOG_TAG = "XPROP";  // prefix of the log lines

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic fail_valid = 1'b0;
  logic [95:0] fail_data = '0;
  logic sol_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire fail_ready;
  wire sol_valid;
  wire [79:0] sol_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [11:0] scan_out;

  corby_ra dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .fail_valid (fail_valid),
    .fail_ready (fail_ready),
    .fail_data  (fail_data),
    .sol_valid  (sol_valid),
    .sol_ready  (sol_ready),
    .sol_data   (sol_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (12'b0),
    .scan_out   (scan_out),
    .test_mode  (1'b0)
  );

  // CLOCKS AND RESETS
  // Both clocks run from time 0, and both reset pins are held low from power-up, so every
  // register starts unknown and must be set by the reset or by the data behind it.
  `include "core_clock.svh"

  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  initial begin
    #(RESET_TIME);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  end

  // MONITORS
  // Outputs change after their clock's rising edge, so they are sampled at the falling edge.
  int core_cycles_after = -1;
  int reg_cycles_after = -1;
  int unknown_ready, unknown_valid, unknown_sol_data, unknown_scan_out;
  int unknown_ack, unknown_rdata;
  int samples_core, samples_reg, samples_sol, samples_ack;

  task automatic report(string name, logic [79:0] value, inout int count);
    if (count < 3) $display("UNKNOWN %s = %b at %0t", name, value, $time);
    count++;
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n) core_cycles_after++;
    if (core_cycles_after >= SETTLE_CORE) begin
      samples_core++;
      if ($isunknown(fail_ready)) report("fail_ready", fail_ready, unknown_ready);
      if ($isunknown(sol_valid)) report("sol_valid", sol_valid, unknown_valid);
      if ($isunknown(scan_out)) report("scan_out", scan_out, unknown_scan_out);
      if (sol_valid === 1'b1) begin
        samples_sol++;
        if ($isunknown(sol_data)) report("sol_data", sol_data, unknown_sol_data);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n) reg_cycles_after++;
    if (reg_cycles_after >= SETTLE_REG) begin
      samples_reg++;
      if ($isunknown(reg_ack)) report("reg_ack", reg_ack, unknown_ack);
      if (reg_ack === 1'b1) begin
        samples_ack++;
        if ($isunknown(reg_rdata)) report("reg_rdata", reg_rdata, unknown_rdata);
      end
    end
  end

  // TRAFFIC
  // One register read and one small region after the reset, so the handshakes move.
  function automatic logic [95:0] record(bit first, logic [1:0] kind, logic [7:0] tag,
                                         logic [10:0] row, logic [3:0] group, logic [63:0] map);
    return {6'b0, first, kind, tag, row, group, map};
  endfunction

  task automatic send(logic [95:0] data);
    @(posedge core_clk);
    fail_valid <= 1'b1;
    fail_data <= data;
    do @(posedge core_clk); while (fail_ready !== 1'b1);
    fail_valid <= 1'b0;
  endtask

  int solutions;
  int acks;

  initial begin
    int passed;
    int failed;

    wait (core_cycles_after >= 2 * SETTLE_CORE && reg_cycles_after >= 2 * SETTLE_REG);

    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_addr <= 16'h0000;
    wait (reg_ack === 1'b1);
    acks++;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);

    send(record(1'b1, 2'd0, 8'd1, 11'd5, 4'd2, 64'h1));
    send(record(1'b0, 2'd3, 8'd1, 11'd0, 4'd0, 64'h0));
    fork
      wait (sol_valid === 1'b1);
      repeat (SOLUTION_WAIT) @(posedge core_clk);
    join_any
    if (sol_valid === 1'b1) solutions++;
    repeat (200) @(posedge core_clk);

    // RESULTS
    passed = 0;
    failed = 0;
    summarize("fail_ready", unknown_ready, samples_core, passed, failed);
    summarize("sol_valid", unknown_valid, samples_core, passed, failed);
    // After stitching, scan_out shows the last flop of each chain, and some of these hold data
    // without a reset, so a stitched netlist (+stitched) has scan_out reported but not judged.
    if ($test$plusargs("stitched"))
      $display("XPROP scan_out: unknown in %0d of %0d samples, not judged on stitched chains", unknown_scan_out, samples_core);
    else
      summarize("scan_out", unknown_scan_out, samples_core, passed, failed);
    summarize("sol_data while sol_valid", unknown_sol_data, samples_sol, passed, failed);
    summarize("reg_ack", unknown_ack, samples_reg, passed, failed);
    summarize("reg_rdata while reg_ack", unknown_rdata, samples_ack, passed, failed);
    $display("XPROP traffic: %0d register access acknowledged, %0d solution seen", acks, solutions);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("unknown outputs after reset");
    $finish;
  end

  task automatic summarize(string name, int unknown, int samples, inout int passed, inout int failed);
    if (unknown == 0 && samples > 0) begin
      passed++;
      $display("XPROP %s: known in all %0d samples, ok", name, samples);
    end else begin
      failed++;
      $display("XPROP %s: unknown in %0d of %0d samples, FAIL", name, unknown, samples);
    end
  endtask

endmodule
