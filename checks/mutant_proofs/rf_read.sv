module rf_read_unit #(
  parameter bit MUTANT = 0,
  parameter int KIND = 3        // 3 register file, 0 map SRAM
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        func_wen,
  input  logic [7:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_ren,
  input  logic [7:0]  func_raddr,
  output logic [63:0] rdata_seen,
  output logic        bist_fail,
  output logic        busy,
  output logic        done
);

  // BIST CONTROLLER
  logic       bist_mode;
  logic       bist_we;
  logic       bist_re;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;

  corby_mbist u_mbist (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .bist_mode  (bist_mode),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear)
  );

  // COLLAR, ORIGINAL OR MUTANT
  logic [63:0] rdata_q;

  if (MUTANT) begin : g_mutant
    corby_mem_collar_mutant #(.KIND(KIND)) u_collar (
      .clk        (clk),
      .func_wen   (func_wen),
      .func_waddr (func_waddr),
      .func_wdata (func_wdata),
      .func_ren   (func_ren),
      .func_raddr (func_raddr),
      .rdata_q    (rdata_q),
      .bist_mode  (bist_mode),
      .bist_we    (bist_we),
      .bist_re    (bist_re),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_expect(bist_expect),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail)
    );
  end else begin : g_original
    corby_mem_collar #(.KIND(KIND)) u_collar (
      .clk        (clk),
      .func_wen   (func_wen),
      .func_waddr (func_waddr),
      .func_wdata (func_wdata),
      .func_ren   (func_ren),
      .func_raddr (func_raddr),
      .rdata_q    (rdata_q),
      .bist_mode  (bist_mode),
      .bist_we    (bist_we),
      .bist_re    (bist_re),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_expect(bist_expect),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail)
    );
  end

  // READ DATA TWO CYCLES AFTER A READ
  // The read enable that the collar gives the macro, in function or BIST, is delayed to the capture flop.
  // The map SRAM reads on its chip enable, so a write cycle counts there, because the macro reads the old
  // word in it.
  logic read_request;
  logic read_pending;
  logic read_captured;

  if (KIND == 3) begin : g_rf_read
    assign read_request = bist_mode ? (bist_re && (bist_addr[7:6] == 2'b00)) : func_ren;
  end else begin : g_map_read
    assign read_request = bist_mode ? (bist_we || bist_re) : (func_wen || func_ren);
  end

  always_ff @(posedge clk) begin
    read_pending <= read_request;
    read_captured <= read_pending;
  end

  assign rdata_seen = read_captured ? rdata_q : '0;

endmodule

module rf_read_original (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        func_wen,
  input  logic [7:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_ren,
  input  logic [7:0]  func_raddr,
  output logic [63:0] rdata_seen,
  output logic        bist_fail,
  output logic        busy,
  output logic        done
);

  rf_read_unit #(.MUTANT(0)) u_unit (.*);

endmodule

module rf_read_mutant (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        func_wen,
  input  logic [7:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_ren,
  input  logic [7:0]  func_raddr,
  output logic [63:0] rdata_seen,
  output logic        bist_fail,
  output logic        busy,
  output logic        done
);

  rf_read_unit #(.MUTANT(1)) u_unit (.*);

endmodule
