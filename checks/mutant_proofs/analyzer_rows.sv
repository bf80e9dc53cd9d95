module analyzer_rows_unit #(
  parameter bit MUTANT = 0,
  parameter int INDEX = 3,
  parameter bit MASK_ROWS = 1   // clear the unused row slots before the compare
) (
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

  localparam int ANALYZERS = 11;
  localparam int RESULT = 96;

  // ANALYZER UNDER TEST
  logic [RESULT-1:0] result;

  if (MUTANT) begin : g_mutant
    corby_analyzer_mutant #(.INDEX(INDEX), .ANALYZERS(ANALYZERS)) u_analyzer (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .rec        (rec),
      .res_success(result[95]),
      .res_cost   (result[92 +: 3]),
      .res_subset (result[86 +: 6]),
      .res_nrows  (result[84 +: 2]),
      .res_rows   (result[51 +: 33]),
      .res_ncols  (result[49 +: 2]),
      .res_cols   (result[19 +: 30]),
      .res_uncov_r(result[10 +: 9]),
      .res_uncov_c(result[1 +: 9]),
      .res_active (result[0])
    );
  end else begin : g_original
    corby_analyzer #(.INDEX(INDEX), .ANALYZERS(ANALYZERS)) u_analyzer (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .rec        (rec),
      .res_success(result[95]),
      .res_cost   (result[92 +: 3]),
      .res_subset (result[86 +: 6]),
      .res_nrows  (result[84 +: 2]),
      .res_rows   (result[51 +: 33]),
      .res_ncols  (result[49 +: 2]),
      .res_cols   (result[19 +: 30]),
      .res_uncov_r(result[10 +: 9]),
      .res_uncov_c(result[1 +: 9]),
      .res_active (result[0])
    );
  end

  // Row slots at and above the row count are cleared before the compare.
  always_comb begin
    result_seen = result;
    for (int k = 0; k < 3; k++) begin
      if (MASK_ROWS && 2'(k) >= result[84 +: 2]) begin
        result_seen[51 + 11*k +: 11] = '0;
      end
    end
  end

  // SELECTOR
  // The other analyzers are free inputs.
  logic [ANALYZERS*RESULT-1:0] results;

  always_comb begin
    results = other_results;
    results[INDEX*RESULT +: RESULT] = result;
  end

  corby_selector #(.ANALYZERS(ANALYZERS)) u_selector (
    .clk         (clk),
    .rst         (rst),
    .round_end   (round_end),
    .last_round  (last_round),
    .round_number(round_number),
    .sel_ready   (sel_ready),
    .info_tag    (info_tag),
    .info_dropped(info_dropped),
    .status_pre  (status_pre),
    .ur_count    (ur_count),
    .ur_rows     (ur_rows),
    .ur_masks    (ur_masks),
    .uc_count    (uc_count),
    .uc_cols     (uc_cols),
    .uc_masks    (uc_masks),
    .results     (results),
    .sol_valid   (sol_valid),
    .sol_ready   (sol_ready),
    .sol_data    (sol_data),
    .sol_taken   (sol_taken),
    .sol_overflow(sol_overflow)
  );

endmodule

module analyzer_rows_original (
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

  analyzer_rows_unit #(.MUTANT(0)) u_unit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rec          (rec),
    .round_end    (round_end),
    .last_round   (last_round),
    .round_number (round_number),
    .info_tag     (info_tag),
    .info_dropped (info_dropped),
    .status_pre   (status_pre),
    .ur_count     (ur_count),
    .ur_rows      (ur_rows),
    .ur_masks     (ur_masks),
    .uc_count     (uc_count),
    .uc_cols      (uc_cols),
    .uc_masks     (uc_masks),
    .other_results(other_results),
    .sol_ready    (sol_ready),
    .result_seen  (result_seen),
    .sel_ready    (sel_ready),
    .sol_valid    (sol_valid),
    .sol_data     (sol_data),
    .sol_taken    (sol_taken),
    .sol_overflow (sol_overflow)
  );

endmodule

module analyzer_rows_mutant (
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

  analyzer_rows_unit #(.MUTANT(1)) u_unit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rec          (rec),
    .round_end    (round_end),
    .last_round   (last_round),
    .round_number (round_number),
    .info_tag     (info_tag),
    .info_dropped (info_dropped),
    .status_pre   (status_pre),
    .ur_count     (ur_count),
    .ur_rows      (ur_rows),
    .ur_masks     (ur_masks),
    .uc_count     (uc_count),
    .uc_cols      (uc_cols),
    .uc_masks     (uc_masks),
    .other_results(other_results),
    .sol_ready    (sol_ready),
    .result_seen  (result_seen),
    .sel_ready    (sel_ready),
    .sol_valid    (sol_valid),
    .sol_data     (sol_data),
    .sol_taken    (sol_taken),
    .sol_overflow (sol_overflow)
  );

endmodule
