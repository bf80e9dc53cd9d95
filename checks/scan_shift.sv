module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int PERIOD = 10;  // 100 MHz shift clock, ns
  `include "chains.svh"

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks come from the shift clock, and the resets are released. In test mode the reset
  // synchronizers are bypassed, so no flop sees a reset while shifting.
  corby_ra dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .reg_clk    (clock),
    .reg_rst_n  (1'b1),
    .fail_valid (1'b0),
    .fail_ready (),
    .fail_data  (96'b0),
    .sol_valid  (),
    .sol_ready  (1'b0),
    .sol_data   (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (1'b1)
  );

  always #(PERIOD / 2) clock = ~clock;

  // SHIFT AND COMPARE
  // The pattern of each chain is its own LFSR sequence. After n rising edges the last flop of a
  // chain of L flops holds the bit driven before edge n - L + 1, so scan_out is compared from
  // cycle L on, inverted where the chain has an odd number of inversions.
  int longest;
  int cycles;
  bit sent [CHAINS][];
  logic [31:0] lfsr [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];

  initial begin
    int passed;
    int failed;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    cycles = 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      lfsr[chain] = 32'hace1_0001 + 32'h9e37_79b9 * chain;
      compared[chain] = 0;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(negedge clock);
    end

    // RESULTS
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > longest) begin
        passed++;
        $display("SHIFT chain %0d length %0d: %0d bits compared, ok", chain, LENGTH[chain], compared[chain]);
      end else begin
        failed++;
        $display("SHIFT chain %0d length %0d: %0d of %0d bits wrong, FAIL", chain, LENGTH[chain], errors[chain], compared[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan shift failed");
    $finish;
  end

endmodule
