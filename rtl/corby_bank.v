// One fail-list bank: the map, address, spare-column and spare-row memories with their collars.
module corby_bank (
  input  logic         clk,

  // FUNCTION PORTS
  // Collar k takes bits [8k +: 8] and [64k +: 64]: 0 map, 1 adr, 2 scl, 3 rf
  input  logic [3:0]   func_wen,
  input  logic [31:0]  func_waddr,
  input  logic [255:0] func_wdata,
  input  logic [3:0]   func_ren,
  input  logic [31:0]  func_raddr,
  output logic [255:0] rdata_q,

  // BIST
  input  logic         bist_mode,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  corby_mem_collar #(
    .KIND(0)
  ) u_map (
    .clk        (clk),
    .func_wen   (func_wen[0]),
    .func_waddr (func_waddr[0 +: 8]),
    .func_wdata (func_wdata[0 +: 64]),
    .func_ren   (func_ren[0]),
    .func_raddr (func_raddr[0 +: 8]),
    .rdata_q    (rdata_q[0 +: 64]),
    .bist_mode  (bist_mode),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  corby_mem_collar #(
    .KIND(1)
  ) u_adr (
    .clk        (clk),
    .func_wen   (func_wen[1]),
    .func_waddr (func_waddr[8 +: 8]),
    .func_wdata (func_wdata[64 +: 64]),
    .func_ren   (func_ren[1]),
    .func_raddr (func_raddr[8 +: 8]),
    .rdata_q    (rdata_q[64 +: 64]),
    .bist_mode  (bist_mode),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  corby_mem_collar #(
    .KIND(2)
  ) u_scl (
    .clk        (clk),
    .func_wen   (func_wen[2]),
    .func_waddr (func_waddr[16 +: 8]),
    .func_wdata (func_wdata[128 +: 64]),
    .func_ren   (func_ren[2]),
    .func_raddr (func_raddr[16 +: 8]),
    .rdata_q    (rdata_q[128 +: 64]),
    .bist_mode  (bist_mode),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  corby_mem_collar #(
    .KIND(3)
  ) u_rf (
    .clk        (clk),
    .func_wen   (func_wen[3]),
    .func_waddr (func_waddr[24 +: 8]),
    .func_wdata (func_wdata[192 +: 64]),
    .func_ren   (func_ren[3]),
    .func_raddr (func_raddr[24 +: 8]),
    .rdata_q    (rdata_q[192 +: 64]),
    .bist_mode  (bist_mode),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3])
  );

endmodule
