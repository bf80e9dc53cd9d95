module analyzer_gate_original (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic [83:0]    rec,
  input  logic           round_end,
  input  logic           last_round,
  input  logic           round_number,
  input  logic [7:0]     info_tag,
  input  logic           info_dropped,
  input  logic [1:0]     status_pre,
  input  logic [3:0]     ur_count,
  input  logic [98:0]    ur_rows,
  input  logic [26:0]    ur_masks,
  input  logic [3:0]     uc_count,
  input  logic [89:0]    uc_cols,
  input  logic [26:0]    uc_masks,
  input  logic [1055:0]  other_results,
  input  logic           sol_ready,
  output logic [95:0]    result_seen,
  output logic           sel_ready,
  output logic           sol_valid,
  output logic [79:0]    sol_data,
  output logic           sol_taken,
  output logic           sol_overflow
);

  analyzer_rows_unit #(.MUTANT(0), .INDEX(2), .MASK_ROWS(0)) u_unit (.*);

endmodule

module analyzer_gate_mutant (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic [83:0]    rec,
  input  logic           round_end,
  input  logic           last_round,
  input  logic           round_number,
  input  logic [7:0]     info_tag,
  input  logic           info_dropped,
  input  logic [1:0]     status_pre,
  input  logic [3:0]     ur_count,
  input  logic [98:0]    ur_rows,
  input  logic [26:0]    ur_masks,
  input  logic [3:0]     uc_count,
  input  logic [89:0]    uc_cols,
  input  logic [26:0]    uc_masks,
  input  logic [1055:0]  other_results,
  input  logic           sol_ready,
  output logic [95:0]    result_seen,
  output logic           sel_ready,
  output logic           sol_valid,
  output logic [79:0]    sol_data,
  output logic           sol_taken,
  output logic           sol_overflow
);

  analyzer_rows_unit #(.MUTANT(1), .INDEX(2), .MASK_ROWS(0)) u_unit (.*);

endmodule
