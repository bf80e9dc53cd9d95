module map_read_original (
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

  rf_read_unit #(.MUTANT(0), .KIND(0)) u_unit (.*);

endmodule

module map_read_mutant (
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

  rf_read_unit #(.MUTANT(1), .KIND(0)) u_unit (.*);

endmodule
