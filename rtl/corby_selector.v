// Fewest-spares choice over the analyzer results and the solution register of the sol_ port.
module corby_selector #(
  parameter int ANALYZERS = 20
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    round_end,
  input  logic                    last_round,
  input  logic                    round_number,
  output logic                    sel_ready,

  input  logic [7:0]              info_tag,
  input  logic                    info_dropped,
  input  logic [1:0]              status_pre,
  input  logic [3:0]              ur_count,
  input  logic [98:0]             ur_rows,
  input  logic [26:0]             ur_masks,
  input  logic [3:0]              uc_count,
  input  logic [89:0]             uc_cols,
  input  logic [26:0]             uc_masks,

  input  logic [ANALYZERS*96-1:0] results,

  output logic                    sol_valid,
  input  logic                    sol_ready,
  output logic [79:0]             sol_data,
  output logic                    sol_taken,
  output logic                    sol_overflow
);

  localparam int RESULT = 96;

  localparam logic [2:0] S_IDLE  = 3'd0;
  localparam logic [2:0] S_SCAN  = 3'd1;
  localparam logic [2:0] S_DRAIN = 3'd2;
  localparam logic [2:0] S_FETCH = 3'd3;
  localparam logic [2:0] S_FORM  = 3'd4;
  localparam logic [2:0] S_PACK  = 3'd5;
  localparam logic [2:0] S_HOLD  = 3'd6;

  // RESULT FIELDS PER ANALYZER
  logic [3:0]  probe_field [ANALYZERS];   // {success, cost}
  logic [90:0] body_field  [ANALYZERS];   // subset down to uncov_c

  always_comb begin
    for (int a = 0; a < ANALYZERS; a++) begin
      probe_field[a] = results[RESULT*a + 92 +: 4];
      body_field[a] = results[RESULT*a + 1 +: 91];
    end
  end

  // CONTROL
  // sel_ready is its own register and is high exactly in S_IDLE, because it reaches the sequencer across the block.
  logic [2:0] state;
  logic [4:0] scan_index;
  logic       final_round;
  logic       fetch_needed;
  logic       best_found;
  logic [2:0] best_cost;
  logic [4:0] best_index;
  logic       probe_valid;
  logic       probe_success;
  logic [2:0] probe_cost;
  logic [4:0] probe_index;
  logic       probe_better;
  logic       sol_valid_q;
  logic       handshake;

  assign sol_valid = sol_valid_q && !rst;
  assign handshake = sol_valid && sol_ready;

  // Strictly lower cost only, so ties stay with the lower analyzer and the earlier round
  assign probe_better = probe_valid && probe_success && (!best_found || (probe_cost < best_cost));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      sel_ready <= 1'b1;
      probe_valid <= 1'b0;
      best_found <= 1'b0;
      sol_valid_q <= 1'b0;
      sol_taken <= 1'b0;
      sol_overflow <= 1'b0;
    end else begin
      probe_valid <= 1'b0;
      sol_taken <= 1'b0;
      sol_overflow <= 1'b0;

      if (probe_better) begin
        best_found <= 1'b1;
        best_cost <= probe_cost;
        best_index <= probe_index;
        fetch_needed <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (round_end) begin
            sel_ready <= 1'b0;
            final_round <= last_round;
            fetch_needed <= 1'b0;
            scan_index <= '0;
            if (!round_number) begin
              best_found <= 1'b0;
            end
            if (status_pre != 2'd0) begin
              state <= S_FORM;
            end else begin
              state <= S_SCAN;
            end
          end
        end
        S_SCAN: begin
          probe_valid <= 1'b1;
          scan_index <= scan_index + 5'd1;
          if (32'(scan_index) == ANALYZERS - 1) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          state <= S_FETCH;
        end
        S_FETCH: begin
          if (final_round) begin
            state <= S_FORM;
          end else begin
            sel_ready <= 1'b1;
            state <= S_IDLE;
          end
        end
        S_FORM: begin
          state <= S_PACK;
        end
        S_PACK: begin
          sol_valid_q <= 1'b1;
          state <= S_HOLD;
        end
        default: begin
          if (handshake) begin
            sol_valid_q <= 1'b0;
            sol_taken <= 1'b1;
            sol_overflow <= (sol_data[1:0] == 2'd2);
            sel_ready <= 1'b1;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // SCAN AND FETCH
  // One analyzer is sampled a cycle and compared in the next, because the results come from both legs.
  logic [5:0]  best_subset;
  logic [1:0]  best_nrows;
  logic [32:0] best_rows;
  logic [1:0]  best_ncols;
  logic [29:0] best_cols;
  logic [8:0]  best_uncov_r;
  logic [8:0]  best_uncov_c;

  always_ff @(posedge clk) begin
    if (state == S_SCAN) begin
      {probe_success, probe_cost} <= probe_field[scan_index];
      probe_index <= scan_index;
    end
    if ((state == S_FETCH) && fetch_needed) begin
      {best_subset, best_nrows, best_rows, best_ncols, best_cols, best_uncov_r, best_uncov_c} <= body_field[best_index];
    end
  end

  // EXTRA LINES FROM THE FAULT LISTS
  logic [2:0]  spare_rows;
  logic [2:0]  spare_cols;
  logic [8:0]  pick_rows;
  logic [8:0]  pick_cols;
  logic [32:0] extra_rows;
  logic [29:0] extra_cols;
  logic [32:0] extra_rows_q;
  logic [29:0] extra_cols_q;
  logic [3:0]  seen_rows;
  logic [3:0]  seen_cols;

  assign spare_rows = best_subset[2:0];
  assign spare_cols = best_subset[5:3];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      pick_rows[i] = best_uncov_r[i] && ((ur_masks[3*i +: 3] & spare_cols) != '0);
      pick_cols[i] = best_uncov_c[i] && ((uc_masks[3*i +: 3] & spare_rows) != '0);
    end
  end

  always_comb begin
    extra_rows = '0;
    extra_cols = '0;
    seen_rows = '0;
    seen_cols = '0;
    for (int i = 0; i < 9; i++) begin
      for (int q = 0; q < 3; q++) begin
        if (pick_rows[i] && (seen_rows == 4'(q))) begin
          extra_rows[11*q +: 11] = ur_rows[11*i +: 11];
        end
        if (pick_cols[i] && (seen_cols == 4'(q))) begin
          extra_cols[10*q +: 10] = uc_cols[10*i +: 10];
        end
      end
      seen_rows = seen_rows + 4'(pick_rows[i]);
      seen_cols = seen_cols + 4'(pick_cols[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_FORM) begin
      extra_rows_q <= extra_rows;
      extra_cols_q <= extra_cols;
    end
  end

  // SOLUTION RECORD
  // Lines are the analyzer's own slots first, then the picked fault-list entries, given to the used spares in index order.
  logic [10:0] line_rows [3];
  logic [9:0]  line_cols [3];
  logic [32:0] sol_rows;
  logic [29:0] sol_cols;
  logic [1:0]  rank_rows;
  logic [1:0]  rank_cols;
  logic [1:0]  status;

  logic [1:0]  extra_row_index [3];
  logic [1:0]  extra_col_index [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      extra_row_index[m] = 2'(m) - best_nrows;
      extra_col_index[m] = 2'(m) - best_ncols;
      if (2'(m) < best_nrows) begin
        line_rows[m] = best_rows[11*m +: 11];
      end else begin
        line_rows[m] = extra_rows_q[11*extra_row_index[m] +: 11];
      end
      if (2'(m) < best_ncols) begin
        line_cols[m] = best_cols[10*m +: 10];
      end else begin
        line_cols[m] = extra_cols_q[10*extra_col_index[m] +: 10];
      end
    end
  end

  always_comb begin
    sol_rows = '0;
    sol_cols = '0;
    rank_rows = '0;
    rank_cols = '0;
    for (int k = 0; k < 3; k++) begin
      if (spare_rows[k]) begin
        sol_rows[11*k +: 11] = line_rows[rank_rows];
      end
      if (spare_cols[k]) begin
        sol_cols[10*k +: 10] = line_cols[rank_cols];
      end
      rank_rows = rank_rows + 2'(spare_rows[k]);
      rank_cols = rank_cols + 2'(spare_cols[k]);
    end
  end

  always_comb begin
    if (status_pre != 2'd0) begin
      status = status_pre;
    end else if (!best_found) begin
      status = 2'd1;
    end else begin
      status = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_PACK) begin
      sol_data <= '0;
      sol_data[1:0] <= status;
      sol_data[2] <= info_dropped;
      sol_data[10:3] <= info_tag;
      if (status == 2'd0) begin
        sol_data[13:11] <= spare_rows;
        sol_data[46:14] <= sol_rows;
        sol_data[49:47] <= spare_cols;
        sol_data[79:50] <= sol_cols;
      end
    end
  end

endmodule
