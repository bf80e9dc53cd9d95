// Replay sequencer that gathers a bank's spare-line faults and streams every round's records to the analyzers.
module corby_sequencer #(
  parameter int ANALYZERS = 20
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         head_valid,
  input  logic [1:0]   head_bank,
  input  logic [118:0] head_meta,
  output logic         seq_take,
  output logic [1:0]   ana_bank,
  output logic         ana_busy,

  output logic         seq_map_ren,
  output logic [7:0]   seq_map_addr,
  output logic         seq_scl_ren,
  output logic [5:0]   seq_scl_addr,
  output logic         seq_rf_ren,
  output logic [5:0]   seq_rf_raddr,
  input  logic [63:0]  scl_q,
  input  logic [63:0]  rf_q,

  output logic         rec_valid,
  output logic [2:0]   rec_kind,
  output logic [79:0]  rec_payload,
  output logic         rec_from_ram,

  output logic         round_end,
  output logic         last_round,
  output logic         round_number,
  input  logic         sel_ready,
  output logic [7:0]   info_tag,
  output logic         info_dropped,
  output logic [1:0]   status_pre,
  output logic [3:0]   ur_count,
  output logic [98:0]  ur_rows,
  output logic [26:0]  ur_masks,
  output logic [3:0]   uc_count,
  output logic [89:0]  uc_cols,
  output logic [26:0]  uc_masks
);

  localparam int ROUNDS = (20 + ANALYZERS - 1) / ANALYZERS;

  // A record issued here is at the address stage in the next cycle (cycle 1) and is decided in cycle 6.
  localparam int DECISION_CYCLE = 6;

  localparam logic [2:0] KIND_START  = 3'd1;
  localparam logic [2:0] KIND_MAIN   = 3'd2;
  localparam logic [2:0] KIND_FROW   = 3'd3;
  localparam logic [2:0] KIND_FCOL   = 3'd4;
  localparam logic [2:0] KIND_SUBSET = 3'd5;
  localparam logic [2:0] KIND_END    = 3'd6;

  localparam logic [3:0] S_IDLE      = 4'd0;
  localparam logic [3:0] S_GATHER    = 4'd1;
  localparam logic [3:0] S_START     = 4'd2;
  localparam logic [3:0] S_PASS1     = 4'd3;
  localparam logic [3:0] S_FAULT     = 4'd4;
  localparam logic [3:0] S_SUBSET    = 4'd5;
  localparam logic [3:0] S_END       = 4'd6;
  localparam logic [3:0] S_SETTLE    = 4'd7;
  localparam logic [3:0] S_ROUND_END = 4'd8;
  localparam logic [3:0] S_WAIT_SEL  = 4'd9;

  localparam logic [1:0] G_NEXT = 2'd0;
  localparam logic [1:0] G_WAIT = 2'd1;
  localparam logic [1:0] G_WORK = 2'd2;

  // BANK METADATA
  logic [8:0]  nwords;
  logic [1:0]  mr_count;
  logic [29:0] mr_cols;
  logic [2:0]  row_unusable;
  logic [2:0]  col_unusable;
  logic [8:0]  crossing;
  logic [3:0]  scl_count;

  logic [3:0] state;
  logic [8:0] count;       // slot, fault entry, subset or settle count
  logic       round;

  assign seq_take = (state == S_IDLE) && head_valid && sel_ready && !rst;
  assign ana_busy = (state != S_IDLE);
  assign round_number = round;

  logic        meta_overflow;
  logic        meta_unrepairable;

  assign meta_overflow = head_meta[17];
  assign meta_unrepairable = head_meta[19];

  always_ff @(posedge clk) begin
    if (seq_take) begin
      ana_bank <= head_bank;
      info_tag <= head_meta[7:0];
      info_dropped <= head_meta[18];
      nwords <= head_meta[16:8];
      mr_count <= head_meta[21:20];
      mr_cols <= head_meta[51:22];
      row_unusable <= head_meta[54:52];
      col_unusable <= head_meta[57:55];
      crossing <= head_meta[66:58];
      scl_count <= head_meta[70:67];
      if (meta_unrepairable) begin
        status_pre <= 2'd1;
      end else if (meta_overflow) begin
        status_pre <= 2'd2;
      end else begin
        status_pre <= 2'd0;
      end
    end
  end

  // U_C GATHER FROM THE SPARE-ROW BITMAPS
  logic [1:0]  rf_phase;
  logic [1:0]  rf_wait;
  logic [47:0] rf_pending;
  logic [5:0]  rf_first;
  logic [63:0] rf_work;
  logic [63:0] rf_rest;
  logic [5:0]  rf_bit;
  logic [9:0]  rf_column;
  logic [2:0]  rf_spare;
  logic [8:0]  uc_hit;
  logic        rf_done;

  always_comb begin
    rf_first = '0;
    for (int e = 47; e >= 0; e--) begin
      if (rf_pending[e]) begin
        rf_first = 6'(e);
      end
    end
  end

  always_comb begin
    rf_bit = '0;
    for (int b = 63; b >= 0; b--) begin
      if (rf_work[b]) begin
        rf_bit = 6'(b);
      end
    end
  end

  always_comb begin
    rf_rest = rf_work;
    rf_rest[rf_bit] = 1'b0;
  end

  // The entry being worked on is the last one read
  assign rf_column = {seq_rf_raddr[3:0], rf_bit};
  assign rf_spare = 3'b001 << seq_rf_raddr[5:4];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      uc_hit[i] = (4'(i) < uc_count) && (uc_cols[10*i +: 10] == rf_column);
    end
  end

  assign rf_done = (rf_phase == G_NEXT) && (rf_pending == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_phase <= G_NEXT;
      seq_rf_ren <= 1'b0;
    end else begin
      seq_rf_ren <= 1'b0;
      if (state == S_GATHER) begin
        case (rf_phase)
          G_NEXT: begin
            if (rf_pending != '0) begin
              seq_rf_ren <= 1'b1;
              seq_rf_raddr <= rf_first;
              rf_pending[rf_first] <= 1'b0;
              rf_wait <= '0;
              rf_phase <= G_WAIT;
            end
          end
          G_WAIT: begin
            rf_wait <= rf_wait + 2'd1;
            if (rf_wait == 2'd2) begin
              rf_work <= rf_q;
              rf_phase <= G_WORK;
            end
          end
          default: begin
            rf_work <= rf_rest;
            if (rf_rest == '0) begin
              rf_phase <= G_NEXT;
            end
            if (uc_hit != '0) begin
              for (int i = 0; i < 9; i++) begin
                if (uc_hit[i]) begin
                  uc_masks[3*i +: 3] <= uc_masks[3*i +: 3] | rf_spare;
                end
              end
            end else begin
              for (int i = 0; i < 9; i++) begin
                if (4'(i) == uc_count) begin
                  uc_cols[10*i +: 10] <= rf_column;
                  uc_masks[3*i +: 3] <= rf_spare;
                end
              end
              uc_count <= uc_count + 4'd1;
            end
          end
        endcase
      end
      if (seq_take) begin
        rf_pending <= head_meta[118:71] & {{16{!head_meta[54]}}, {16{!head_meta[53]}}, {16{!head_meta[52]}}};
        uc_count <= '0;
        uc_masks <= '0;
      end
    end
  end

  // U_R GATHER FROM THE SPARE-COLUMN LIST
  logic [1:0]  scl_phase;
  logic [1:0]  scl_wait;
  logic [3:0]  scl_index;
  logic [27:0] scl_word;
  logic [13:0] scl_entry;
  logic [2:0]  scl_mask;
  logic [8:0]  ur_hit;
  logic        scl_done;

  assign scl_entry = scl_index[0] ? scl_word[27:14] : scl_word[13:0];
  assign scl_mask = scl_entry[13:11] & ~col_unusable;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      ur_hit[i] = (4'(i) < ur_count) && (ur_rows[11*i +: 11] == scl_entry[10:0]);
    end
  end

  assign scl_done = (scl_phase == G_NEXT) && (scl_index >= scl_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      scl_phase <= G_NEXT;
      seq_scl_ren <= 1'b0;
    end else begin
      seq_scl_ren <= 1'b0;
      if (state == S_GATHER) begin
        case (scl_phase)
          G_NEXT: begin
            if (scl_index < scl_count) begin
              seq_scl_ren <= 1'b1;
              seq_scl_addr <= {3'd0, scl_index[3:1]};
              scl_wait <= '0;
              scl_phase <= G_WAIT;
            end
          end
          G_WAIT: begin
            scl_wait <= scl_wait + 2'd1;
            if (scl_wait == 2'd2) begin
              scl_word <= scl_q[27:0];
              scl_phase <= G_WORK;
            end
          end
          default: begin
            if (scl_mask != '0) begin
              if (ur_hit != '0) begin
                for (int i = 0; i < 9; i++) begin
                  if (ur_hit[i]) begin
                    ur_masks[3*i +: 3] <= ur_masks[3*i +: 3] | scl_mask;
                  end
                end
              end else begin
                for (int i = 0; i < 9; i++) begin
                  if (4'(i) == ur_count) begin
                    ur_rows[11*i +: 11] <= scl_entry[10:0];
                    ur_masks[3*i +: 3] <= scl_mask;
                  end
                end
                ur_count <= ur_count + 4'd1;
              end
            end
            scl_index <= scl_index + 4'd1;
            // The odd entry of a word needs no second read
            if (scl_index[0] || (scl_index + 4'd1 >= scl_count)) begin
              scl_phase <= G_NEXT;
            end
          end
        endcase
      end
      if (seq_take) begin
        scl_index <= '0;
        ur_count <= '0;
        ur_masks <= '0;
      end
    end
  end

  // ROUND CONTROL
  logic [4:0] fault_total;
  logic       issue_valid;
  logic [2:0] issue_kind;
  logic [5:0] issue_index;

  assign fault_total = 5'(ur_count) + 5'(uc_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      round <= 1'b0;
      round_end <= 1'b0;
      last_round <= 1'b0;
      seq_map_ren <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      round_end <= 1'b0;
      seq_map_ren <= 1'b0;
      issue_valid <= 1'b0;
      case (state)
        S_IDLE: begin
          if (seq_take) begin
            round <= 1'b0;
            // Capture already decided unrepairable or overflow, so the bank goes straight to the selector.
            if (meta_unrepairable || meta_overflow) begin
              round_end <= 1'b1;
              last_round <= 1'b1;
              state <= S_ROUND_END;
            end else begin
              state <= S_GATHER;
            end
          end
        end
        S_GATHER: begin
          if (rf_done && scl_done) begin
            state <= S_START;
          end
        end
        S_START: begin
          issue_valid <= 1'b1;
          issue_kind <= KIND_START;
          issue_index <= '0;
          count <= '0;
          if (nwords != '0) begin
            state <= S_PASS1;
          end else if (fault_total != '0) begin
            state <= S_FAULT;
          end else begin
            state <= S_SUBSET;
          end
        end
        S_PASS1: begin
          seq_map_ren <= 1'b1;
          seq_map_addr <= count[7:0];
          issue_valid <= 1'b1;
          issue_kind <= KIND_MAIN;
          issue_index <= '0;
          count <= count + 9'd1;
          if (count == nwords - 9'd1) begin
            count <= '0;
            if (fault_total != '0) begin
              state <= S_FAULT;
            end else begin
              state <= S_SUBSET;
            end
          end
        end
        S_FAULT: begin
          issue_valid <= 1'b1;
          if (count[4:0] < 5'(ur_count)) begin
            issue_kind <= KIND_FROW;
            issue_index <= {1'b0, count[4:0]};
          end else begin
            issue_kind <= KIND_FCOL;
            issue_index <= {1'b0, count[4:0] - 5'(ur_count)};
          end
          count <= count + 9'd1;
          if (count[4:0] == fault_total - 5'd1) begin
            count <= '0;
            state <= S_SUBSET;
          end
        end
        S_SUBSET: begin
          issue_valid <= 1'b1;
          issue_kind <= KIND_SUBSET;
          issue_index <= count[5:0];
          count <= count + 9'd1;
          if (count[5:0] == 6'd63) begin
            state <= S_END;
          end
        end
        S_END: begin
          issue_valid <= 1'b1;
          issue_kind <= KIND_END;
          issue_index <= '0;
          count <= '0;
          state <= S_SETTLE;
        end
        S_SETTLE: begin
          count <= count + 9'd1;
          // round_end rises in the first cycle after the END record's decision cycle
          if (count == 9'(DECISION_CYCLE - 1)) begin
            round_end <= 1'b1;
            last_round <= (32'(round) == ROUNDS - 1);
            state <= S_ROUND_END;
          end
        end
        S_ROUND_END: begin
          if (last_round) begin
            state <= S_IDLE;
          end else begin
            state <= S_WAIT_SEL;
          end
        end
        default: begin
          if (sel_ready) begin
            round <= round + 1'b1;
            state <= S_START;
          end
        end
      endcase
    end
  end

  // RECORD PIPELINE
  // The record trails its RAM request by two cycles, so it meets the read data at the broadcast stage.
  logic       stage_valid;
  logic [2:0] stage_kind;
  logic [5:0] stage_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue_valid;
    end
    stage_kind <= issue_kind;
    stage_index <= issue_index;
  end

  // SUBSET FIELDS
  logic [2:0] subset_rows;
  logic [2:0] subset_cols;
  logic       subset_allowed;
  logic [8:0] select_rows;
  logic [8:0] select_cols;
  logic [1:0] subset_nrows;
  logic [1:0] subset_ncols;
  logic [8:0] crossing_used;

  assign subset_rows = stage_index[2:0];
  assign subset_cols = stage_index[5:3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        crossing_used[3*k + j] = crossing[3*k + j] && subset_rows[k] && subset_cols[j];
      end
    end
  end

  assign subset_allowed = ((subset_rows & row_unusable) == '0) && ((subset_cols & col_unusable) == '0) && (crossing_used == '0);
  assign subset_nrows = 2'(subset_rows[0]) + 2'(subset_rows[1]) + 2'(subset_rows[2]);
  assign subset_ncols = 2'(subset_cols[0]) + 2'(subset_cols[1]) + 2'(subset_cols[2]);

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      select_rows[i] = (ur_masks[3*i +: 3] & subset_cols) != '0;
      select_cols[i] = (uc_masks[3*i +: 3] & subset_rows) != '0;
    end
  end

  // RECORD PAYLOAD
  logic [79:0] payload;
  logic [3:0]  entry;
  logic [9:0]  fault_column;

  assign entry = stage_index[3:0];
  assign fault_column = uc_cols[10*entry +: 10];

  always_comb begin
    payload = '0;
    case (stage_kind)
      KIND_START: begin
        payload[29:0] = mr_cols;
        payload[31:30] = mr_count;
        payload[32] = round;
      end
      KIND_FROW: begin
        payload[78:68] = ur_rows[11*entry +: 11];
        payload[3:0] = entry;
      end
      KIND_FCOL: begin
        payload[67:64] = fault_column[9:6];
        payload[63:0] = 64'd1 << fault_column[5:0];
        payload[71:68] = entry;
      end
      KIND_SUBSET: begin
        payload[5:0] = stage_index;
        payload[6] = subset_allowed;
        payload[15:7] = select_rows;
        payload[24:16] = select_cols;
        payload[26:25] = subset_nrows;
        payload[28:27] = subset_ncols;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= stage_valid;
    end
    rec_kind <= stage_kind;
    rec_from_ram <= (stage_kind == KIND_MAIN);
    rec_payload <= payload;
  end

endmodule
