// Repair analyzer for one fixed order of spare rows and columns, with its cover state and best spare subset.
module corby_analyzer #(
  parameter int INDEX = 0,
  parameter int ANALYZERS = 20
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [83:0] rec,

  output logic        res_success,
  output logic [2:0]  res_cost,
  output logic [5:0]  res_subset,
  output logic [1:0]  res_nrows,
  output logic [32:0] res_rows,
  output logic [1:0]  res_ncols,
  output logic [29:0] res_cols,
  output logic [8:0]  res_uncov_r,
  output logic [8:0]  res_uncov_c,
  output logic        res_active
);

  localparam logic [2:0] KIND_START  = 3'd1;
  localparam logic [2:0] KIND_MAIN   = 3'd2;
  localparam logic [2:0] KIND_FROW   = 3'd3;
  localparam logic [2:0] KIND_FCOL   = 3'd4;
  localparam logic [2:0] KIND_SUBSET = 3'd5;

  // ORDER TABLE
  // Orders are the 6-step sequences of three R (0) and three C (1), counted in ascending value with step 0 as
  // the most significant digit. Bit k of the result is step k.
  function automatic logic [7:0] order_steps(input int order);
    int found;
    int ones;
    logic [7:0] steps;
    found = 0;
    steps = '0;
    for (int value = 0; value < 64; value++) begin
      ones = 0;
      for (int k = 0; k < 6; k++) begin
        ones += (value >> k) & 1;
      end
      if (ones == 3) begin
        if (found == order) begin
          for (int k = 0; k < 6; k++) begin
            steps[k] = 1'((value >> (5 - k)) & 1);
          end
        end
        found++;
      end
    end
    return steps;
  endfunction

  localparam int ORDER0 = INDEX;
  localparam int ORDER1 = ANALYZERS + INDEX;
  localparam logic [7:0] STEPS0 = order_steps(ORDER0);
  localparam logic [7:0] STEPS1 = order_steps(ORDER1);
  localparam logic ACTIVE0 = (ORDER0 < 20);
  localparam logic ACTIVE1 = (ORDER1 < 20);

  // CLOCK GATE
  // The gate opens for every START so that an analyzer idle in one round sees the next region's round 0.
  logic gclk;
  logic clock_enable;
  logic rec_start;
  logic active;
  logic round;
  logic in_valid;
  logic cmp_valid;

  assign rec_start = rec[83] && (rec[82:80] == KIND_START);
  assign clock_enable = rst || rec_start || (active && (rec[83] || in_valid || cmp_valid));

  corby_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // ROUND
  always_ff @(posedge gclk) begin
    if (rst) begin
      round <= 1'b0;
      active <= ACTIVE0;
    end else if (rec_start) begin
      round <= rec[32];
      active <= rec[32] ? ACTIVE1 : ACTIVE0;
    end
  end

  // INPUT REGISTER
  // Map bits above 32 carry nothing once the broadcast has encoded the word maps.
  logic [51:0] in_body;
  logic [2:0]  in_kind;
  logic        in_mr;
  logic [10:0] in_row;
  logic [3:0]  in_group;
  logic [32:0] in_map;

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rec[83];
    end
  end

  always_ff @(posedge gclk) begin
    in_body <= {rec[82:64], rec[32:0]};
  end

  assign in_kind = in_body[51:49];
  assign in_mr = in_body[48];
  assign in_row = in_body[47:37];
  assign in_group = in_body[36:33];
  assign in_map = in_body[32:0];

  // COVER STATE
  logic [2:0][10:0] rr_row;
  logic [1:0]       rr_count;
  logic [2:0][9:0]  cc_col;    // {group, bit}
  logic [1:0]       cc_count;
  logic [2:0]       steps;
  logic             failed;
  logic             last_row;  // the record decided last added a row
  logic             last_cols; // the record decided last added columns
  logic [8:0]       uncov_r;
  logic [8:0]       uncov_c;
  logic             best_valid;
  logic [2:0]       best_cost;
  logic [5:0]       best_subset;

  // COMPARE STAGE REGISTERS
  logic [2:0]  cmp_kind;
  logic        cmp_mr;
  logic [10:0] cmp_row;   // FROW and FCOL carry their entry index here
  logic [3:0]  cmp_group;
  logic        cmp_row_held;
  logic        cmp_row_ahead;
  logic [2:0]  cmp_open;  // failing bit k not in a held column
  logic [17:0] cmp_pos;   // failing bits k = 0 to 2, ascending
  logic [2:0]  cmp_ahead; // failing bit k also in a column of the record ahead

  // COMPARE: ROWS
  // The record ahead is decided in this cycle, so its row and columns are compared here as well and the
  // decision stage picks the result once it knows what that record added.
  logic ahead_main;
  logic row_held;
  logic row_ahead;

  assign ahead_main = cmp_valid && (cmp_kind == KIND_MAIN);

  always_comb begin
    row_held = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if ((2'(k) < rr_count) && (rr_row[k] == in_row)) begin
        row_held = 1'b1;
      end
    end
  end

  assign row_ahead = ahead_main && (cmp_row == in_row);

  // COMPARE: COLUMNS
  // A word without its must-repair flag has at most three failing bits, which the broadcast hands over as
  // positions (map[17:0]) with a presence mask (map[20:18]). A must-repair word can never be covered by
  // three columns, so its bits are not looked at.
  logic [2:0] ahead_added;
  logic [2:0] bit_open;
  logic [2:0] bit_ahead;

  assign ahead_added = cmp_open & ~(last_cols ? cmp_ahead : 3'b000);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      bit_open[k] = in_map[18 + k];
      bit_ahead[k] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        if ((2'(j) < cc_count) && (cc_col[j] == {in_group, in_map[6*k +: 6]})) begin
          bit_open[k] = 1'b0;
        end
        if (ahead_added[j] && (cmp_pos[6*j +: 6] == in_map[6*k +: 6])) begin
          bit_ahead[k] = 1'b1;
        end
      end
    end
  end

  // COMPARE STAGE WRITE
  // A SUBSET record keeps its 29 fields in the row and position registers, which it does not otherwise use.
  always_ff @(posedge gclk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    cmp_kind <= in_kind;
    cmp_mr <= in_mr;
    cmp_group <= in_group;
    cmp_row_held <= row_held;
    cmp_row_ahead <= row_ahead;
    cmp_open <= bit_open;
    cmp_ahead <= (ahead_main && (cmp_group == in_group)) ? bit_ahead : 3'b000;
    cmp_pos <= in_map[17:0];
    if (in_kind == KIND_SUBSET) begin
      cmp_row <= in_map[28:18];
    end else if (in_kind == KIND_FROW) begin
      cmp_row <= {7'd0, in_map[3:0]};
    end else begin
      cmp_row <= in_row;
    end
  end

  // DECISION: WORD
  logic       decide_main;
  logic       row_covered;
  logic [2:0] new_cols;
  logic       open_word;
  logic [1:0] new_count;
  logic       cols_fit;
  logic       step_column;
  logic       add_row;
  logic       add_cols;
  logic       use_step;
  logic       fail_now;

  assign decide_main = cmp_valid && (cmp_kind == KIND_MAIN);
  assign row_covered = cmp_row_held || (last_row && cmp_row_ahead);
  assign new_cols = cmp_open & ~(last_cols ? cmp_ahead : 3'b000);
  assign open_word = cmp_mr || (new_cols != 3'b000);
  assign new_count = 2'(new_cols[0]) + 2'(new_cols[1]) + 2'(new_cols[2]);
  assign cols_fit = ({1'b0, cc_count} + {1'b0, new_count} <= 3'd3);
  assign step_column = round ? STEPS1[steps] : STEPS0[steps];

  always_comb begin
    add_row = 1'b0;
    add_cols = 1'b0;
    use_step = 1'b0;
    fail_now = 1'b0;
    if (decide_main && !failed && !row_covered && open_word) begin
      if (cmp_mr) begin
        add_row = (rr_count != 2'd3);
        fail_now = (rr_count == 2'd3);
      end else if (steps == 3'd6) begin
        fail_now = 1'b1;
      end else begin
        use_step = 1'b1;
        if (step_column) begin
          add_cols = cols_fit;
          fail_now = !cols_fit;
        end else begin
          add_row = (rr_count != 2'd3);
          fail_now = (rr_count == 2'd3);
        end
      end
    end
  end

  // New columns in bit order, without those that the record ahead already added. Entry 3 is never written
  // and only keeps the slot select in range.
  logic [3:0][5:0] append_pos;

  assign append_pos[0] = new_cols[0] ? cmp_pos[5:0] : new_cols[1] ? cmp_pos[11:6] : cmp_pos[17:12];
  assign append_pos[1] = (new_cols[0] && new_cols[1]) ? cmp_pos[11:6] : cmp_pos[17:12];
  assign append_pos[2] = cmp_pos[17:12];
  assign append_pos[3] = cmp_pos[17:12];

  // DECISION: SUBSET
  logic [5:0] subset;
  logic       subset_allowed;
  logic [8:0] select_rows;
  logic [8:0] select_cols;
  logic [1:0] subset_nrows;
  logic [1:0] subset_ncols;
  logic [3:0] rows_needed;
  logic [3:0] cols_needed;
  logic [2:0] subset_cost;
  logic       subset_fits;
  logic       take_subset;

  assign {subset_ncols, subset_nrows, select_cols, select_rows, subset_allowed, subset} = {cmp_row, cmp_pos};
  always_comb begin
    rows_needed = 4'(rr_count);
    cols_needed = 4'(cc_count);
    for (int i = 0; i < 9; i++) begin
      rows_needed = rows_needed + 4'(uncov_r[i] & select_rows[i]);
      cols_needed = cols_needed + 4'(uncov_c[i] & select_cols[i]);
    end
  end

  assign subset_cost = 3'(subset_nrows) + 3'(subset_ncols);
  assign subset_fits = !failed && subset_allowed && (rows_needed == 4'(subset_nrows)) && (cols_needed == 4'(subset_ncols));
  assign take_subset = cmp_valid && (cmp_kind == KIND_SUBSET) && subset_fits && (!best_valid || (subset_cost < best_cost));

  // STATE WRITE
  // START loads the state one stage early, as it leaves the input register, so the record behind it compares
  // against the new round. The record ahead of a START must leave the state alone (END or no record).
  logic load_start;

  assign load_start = in_valid && (in_kind == KIND_START);

  always_ff @(posedge gclk) begin
    if (rst) begin
      rr_count <= '0;
      cc_count <= '0;
      steps <= '0;
      failed <= 1'b0;
      last_row <= 1'b0;
      last_cols <= 1'b0;
      best_valid <= 1'b0;
    end else if (load_start) begin
      rr_count <= '0;
      cc_count <= in_map[31:30];
      steps <= '0;
      failed <= 1'b0;
      last_row <= 1'b0;
      last_cols <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      rr_count <= rr_count + 2'(add_row);
      cc_count <= cc_count + (add_cols ? new_count : 2'd0);
      steps <= steps + 3'(use_step);
      failed <= failed || fail_now;
      last_row <= add_row;
      last_cols <= add_cols;
      best_valid <= best_valid || take_subset;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_start) begin
      cc_col <= in_map[29:0];
      uncov_r <= '0;
      uncov_c <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (add_row && (rr_count == 2'(k))) begin
          rr_row[k] <= cmp_row;
        end
        if (add_cols && (2'(k) >= cc_count) && (2'(k) - cc_count < new_count)) begin
          cc_col[k] <= {cmp_group, append_pos[2'(k) - cc_count]};
        end
      end
      for (int i = 0; i < 9; i++) begin
        if (cmp_valid && (cmp_kind == KIND_FROW) && (cmp_row[3:0] == 4'(i))) begin
          uncov_r[i] <= !row_covered;
        end
        if (cmp_valid && (cmp_kind == KIND_FCOL) && (cmp_row[3:0] == 4'(i))) begin
          uncov_c[i] <= open_word;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take_subset) begin
      best_cost <= subset_cost;
      best_subset <= subset;
    end
  end

  // RESULTS
  assign res_success = active && best_valid;
  assign res_cost = best_cost;
  assign res_subset = best_subset;
  assign res_nrows = rr_count;
  assign res_rows = rr_row;
  assign res_ncols = cc_count;
  assign res_cols = cc_col;
  assign res_uncov_r = uncov_r;
  assign res_uncov_c = uncov_c;
  assign res_active = active;

  // ASSERTIONS
  logic load_main;

  assign load_main = clock_enable && rec[83] && (rec[82:80] == KIND_MAIN);

  // Stage A has no reset, so a main record can reach the analyzer during its reset and be discarded.
  main_decided: assert property (@(posedge clk) disable iff (rst)
    ($past(load_main, 2) && !$past(rst, 2) && !$past(rst, 1)) |-> (clock_enable && decide_main && (cmp_row == $past(rec[78:68], 2))));

  upper_map_zero: assert property (@(posedge clk) disable iff (rst)
    rec[83] |-> (rec[63:33] == 31'd0));

  start_follows_quiet: assert property (@(posedge clk) disable iff (rst)
    (clock_enable && load_start) |-> !(cmp_valid && (cmp_kind >= KIND_MAIN) && (cmp_kind <= KIND_SUBSET)));

endmodule
