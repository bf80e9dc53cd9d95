// Fail-stream capture that merges each region's records into the filling bank.
module corby_capture #(
  parameter int META_WIDTH = 119
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // FAIL STREAM
  input  logic                  fail_valid,
  output logic                  fail_ready,
  input  logic [95:0]           fail_data,

  // STATUS
  input  logic                  bist_hold,
  output logic                  first_accept,
  output logic                  cap_open,
  output logic                  cap_idle,
  output logic                  drop_pulse,

  // BANK CONTROL
  input  logic                  alloc_ok,
  output logic                  alloc,
  output logic                  close,
  output logic [META_WIDTH-1:0] close_meta,

  // FILLING BANK
  output logic                  cap_map_wen,
  output logic                  cap_map_ren,
  output logic [7:0]            cap_map_addr,
  output logic [63:0]           cap_map_wdata,
  input  logic [63:0]           map_q,
  output logic                  cap_adr_wen,
  output logic [7:0]            cap_adr_addr,
  output logic [31:0]           cap_adr_wdata,
  output logic                  cap_scl_wen,
  output logic [5:0]            cap_scl_addr,
  output logic [27:0]           cap_scl_wdata,
  output logic                  cap_rf_wen,
  output logic [5:0]            cap_rf_waddr,
  output logic [63:0]           cap_rf_wdata,
  output logic                  cap_rf_ren,
  output logic [5:0]            cap_rf_raddr,
  input  logic [63:0]           rf_q
);

  localparam logic [1:0] KIND_MAIN = 2'd0;
  localparam logic [1:0] KIND_ROW  = 2'd1;
  localparam logic [1:0] KIND_COL  = 2'd2;
  localparam logic [1:0] KIND_END  = 2'd3;

  localparam int QUEUE_DEPTH = 4;

  // Saturating count of set bits, 0 to 4. The tree merges thermometer codes (bit k set
  // for more than k bits) with AND-OR terms, which is far shallower than an adder tree.
  function automatic logic [3:0] at_least(input logic [63:0] bits);
    logic [3:0] level [64];
    logic [4:0] a;
    logic [4:0] b;
    for (int n = 0; n < 64; n++) begin
      level[n] = {3'd0, bits[n]};
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        a = {level[2*n], 1'b1};
        b = {level[2*n+1], 1'b1};
        for (int k = 1; k <= 4; k++) begin
          level[n][k-1] = 1'b0;
          for (int i = 0; i <= k; i++) begin
            level[n][k-1] = level[n][k-1] | (a[i] & b[k-i]);
          end
        end
      end
    end
    return level[0];
  endfunction

  function automatic logic [2:0] count_to_four(input logic [63:0] bits);
    logic [3:0] more;
    more = at_least(bits);
    return more[3] ? 3'd4 : (more[2] ? 3'd3 : (more[1] ? 3'd2 : 3'(more[0])));
  endfunction

  function automatic logic malformed(input logic [95:0] record);
    logic [63:0] map;
    logic [3:0]  group;
    logic [10:0] row;
    logic        bad;
    map = record[63:0];
    group = record[67:64];
    row = record[78:68];
    case (record[88:87])
      KIND_MAIN: bad = (map == '0);
      KIND_ROW:  bad = (row > 11'd2) || (map == '0);
      KIND_COL:  bad = (group != '0) || (map[63:4] != '0) || (map[2:0] == '0) || (map[3] && row > 11'd2);
      default:   bad = (map != '0) || (group != '0) || (row != '0);
    endcase
    return bad || (record[95:90] != '0);
  endfunction

  // INTAKE BUFFER
  // Two entries behind a registered ready, so a record that must wait at the head
  // never loses the one already on its way. The format check is made on the way in,
  // because the region close that depends on it fans out to all per-region state.
  logic [95:0] buffer_data [2];
  logic        buffer_bad [2];
  logic        fail_bad;
  logic [1:0]  buffer_count;
  logic        ready_q;
  logic        accept;
  logic        take;
  logic [1:0]  buffer_next;

  assign fail_ready = ready_q & !rst & !bist_hold;
  assign accept = fail_valid & fail_ready;
  assign buffer_next = buffer_count + 2'(accept) - 2'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      ready_q <= 1'b1;
    end else begin
      buffer_count <= buffer_next;
      ready_q <= (buffer_next != 2'd2);
    end
  end

  assign fail_bad = malformed(fail_data);

  always_ff @(posedge clk) begin
    if (take && buffer_count == 2'd2) begin
      buffer_data[0] <= buffer_data[1];
      buffer_bad[0] <= buffer_bad[1];
    end else if (accept && (buffer_count == 2'd0 || (buffer_count == 2'd1 && take))) begin
      buffer_data[0] <= fail_data;
      buffer_bad[0] <= fail_bad;
    end
    if (accept && buffer_count == 2'd1 && !take) begin
      buffer_data[1] <= fail_data;
      buffer_bad[1] <= fail_bad;
    end
  end

  // HEAD RECORD FIELDS
  logic        head_valid;
  logic [63:0] head_map;
  logic [3:0]  head_group;
  logic [10:0] head_row;
  logic [7:0]  head_tag;
  logic [1:0]  head_kind;
  logic        head_mark;
  logic        head_bad;

  assign head_valid = (buffer_count != 2'd0);
  assign head_map = buffer_data[0][63:0];
  assign head_group = buffer_data[0][67:64];
  assign head_row = buffer_data[0][78:68];
  assign head_tag = buffer_data[0][86:79];
  assign head_kind = buffer_data[0][88:87];
  assign head_mark = buffer_data[0][89];
  assign head_bad = buffer_bad[0];

  // REGION RULES
  // A record that closes a region waits at the head until every earlier record has left
  // the pipeline, so the metadata and the bank are final when the bank is queued. It can
  // open the next region in the same cycle.
  logic       region_open;
  logic [7:0] region_tag;
  logic       head_opened;   // the head record opened the current region
  logic       stall_q;       // a map read was issued last cycle
  logic       drained;
  logic       close_needed;
  logic       same_tag;      // the head record carries the region's tag
  logic [7:0] next_head_tag;
  logic [7:0] next_region_tag;
  logic       head_end;
  logic       do_close;
  logic       do_open;
  logic       wipe;
  logic       enter;         // head record moves into the merge pipeline

  assign close_needed = region_open && (!same_tag || (head_mark && !head_opened));
  assign head_end = (head_kind == KIND_END) && !head_bad;
  assign do_close = head_valid && drained && (close_needed || (region_open && head_end));
  assign do_open = head_valid && alloc_ok && (!region_open || (close_needed && drained));
  assign take = head_valid && region_open && !close_needed && !stall_q && (!head_end || drained);
  assign enter = take && !head_bad && (head_kind == KIND_MAIN || head_kind == KIND_ROW);
  assign wipe = rst || do_close;

  assign alloc = do_open && !rst;
  assign close = do_close && !rst;
  assign cap_open = region_open;
  assign cap_idle = !region_open && (buffer_count == 2'd0);
  assign first_accept = accept && cap_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_open <= 1'b0;
      head_opened <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      if (do_open) begin
        region_open <= 1'b1;
      end else if (do_close) begin
        region_open <= 1'b0;
      end
      if (do_open) begin
        head_opened <= 1'b1;
      end else if (take) begin
        head_opened <= 1'b0;
      end
      drop_pulse <= take && head_bad;
    end
  end

  // The tag comparison is made a cycle early on the next head and region tag, because
  // take waits on it and fans out to the whole intake.
  always_comb begin
    if (take && buffer_count == 2'd2) begin
      next_head_tag = buffer_data[1][86:79];
    end else if (accept && (buffer_count == 2'd0 || (buffer_count == 2'd1 && take))) begin
      next_head_tag = fail_data[86:79];
    end else begin
      next_head_tag = head_tag;
    end
    next_region_tag = do_open ? head_tag : region_tag;
  end

  always_ff @(posedge clk) begin
    same_tag <= (next_head_tag == next_region_tag);
  end

  logic dropped;

  always_ff @(posedge clk) begin
    if (do_open) begin
      region_tag <= head_tag;
      dropped <= !head_mark;
    end else if (take && head_bad) begin
      dropped <= 1'b1;
    end
  end

  // SPARE-COLUMN FAILS
  // Each spare column keeps its distinct failing rows, so repeats merge. New rows are
  // appended to the list RAM, and the even entry of a word is kept to write the pair.
  logic [10:0] column_rows [3][3];
  logic [1:0]  column_fill [3];
  logic [2:0]  col_unusable;
  logic [8:0]  crossing;
  logic [3:0]  scl_count;
  logic [13:0] scl_half;
  logic [2:0]  column_new;
  logic [2:0]  column_full;
  logic        column_record;

  assign column_record = take && !head_bad && (head_kind == KIND_COL);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic seen;
      seen = 1'b0;
      for (int i = 0; i < 3; i++) begin
        if (2'(i) < column_fill[j] && column_rows[j][i] == head_row) begin
          seen = 1'b1;
        end
      end
      column_new[j] = head_map[j] && !head_map[3] && !seen && !col_unusable[j] && (column_fill[j] != 2'd3);
      column_full[j] = head_map[j] && !head_map[3] && !seen && (col_unusable[j] || column_fill[j] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (wipe) begin
      for (int j = 0; j < 3; j++) begin
        column_fill[j] <= '0;
      end
      col_unusable <= '0;
      crossing <= '0;
      scl_count <= '0;
    end else if (column_record) begin
      for (int j = 0; j < 3; j++) begin
        if (column_new[j]) begin
          column_rows[j][column_fill[j]] <= head_row;
          column_fill[j] <= column_fill[j] + 2'd1;
        end
        if (column_full[j]) begin
          col_unusable[j] <= 1'b1;
        end
        if (head_map[3] && head_map[j]) begin
          crossing[3*head_row[1:0] + j] <= 1'b1;
        end
      end
      if (column_new != '0) begin
        scl_count <= scl_count + 4'd1;
      end
    end
  end

  logic        scl_wen_q;
  logic [5:0]  scl_addr_q;
  logic [27:0] scl_wdata_q;
  logic [13:0] scl_entry;

  assign scl_entry = {column_new, head_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      scl_wen_q <= 1'b0;
    end else begin
      scl_wen_q <= column_record && (column_new != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (column_record && column_new != '0) begin
      scl_addr_q <= {3'd0, scl_count[3:1]};
      if (scl_count[0]) begin
        scl_wdata_q <= {scl_entry, scl_half};
      end else begin
        scl_wdata_q <= {14'd0, scl_entry};
        scl_half <= scl_entry;
      end
    end
  end

  assign cap_scl_wen = scl_wen_q;
  assign cap_scl_addr = scl_addr_q;
  assign cap_scl_wdata = scl_wdata_q;

  // MERGE PIPELINE
  // Main and spare-row words pass the stages C (CAM encode), R (RAM read), W (bypass
  // select), M (merge), S (store) and T (address RAM write), one stage a cycle, and are
  // never held. Keys are {group, row}, with the spare row as the row of a spare-row word.
  logic        c_valid;
  logic        c_main;
  logic [14:0] c_key;
  logic [63:0] c_map;
  logic        r_valid;
  logic        r_main;
  logic [14:0] r_key;
  logic [63:0] r_map;
  logic        r_alloc_hit;
  logic [7:0]  r_alloc_slot;
  logic        r_may_read;   // a main word with no record of the same key one to three stages ahead
  logic        w_valid;
  logic        w_main;
  logic [14:0] w_key;
  logic [63:0] w_map;
  logic        w_hit;
  logic [7:0]  w_slot;
  logic        w_read;
  logic        m_valid;
  logic        m_main;
  logic [14:0] m_key;
  logic [63:0] m_map;
  logic        m_hit;
  logic [7:0]  m_slot;
  logic        m_read;
  logic        m_bypass;
  logic [63:0] m_bypass_data;   // zero without a bypass
  logic        m_use_map;
  logic        m_use_rf;
  logic        m_same_prev;
  logic        m_same_group;
  logic [127:0] m_count;
  logic [63:0] m_mr_mask;
  logic        s_valid;
  logic        s_main;
  logic [14:0] s_key;
  logic [7:0]  s_slot;
  logic        s_write;
  logic        s_alloc;
  logic [63:0] s_merged;
  logic [63:0] s_bits;      // new must-repair columns of a main word, added bits of a spare-row word
  logic [127:0] s_count;
  logic        h1_valid;
  logic        h1_main;
  logic        h1_alloc;
  logic [14:0] h1_key;
  logic [7:0]  h1_slot;
  logic [63:0] h1_merged;
  logic        t_valid;
  logic [7:0]  t_slot;
  logic [14:0] t_key;
  logic        t_must_repair;

  // CAM
  logic       cam_hit;
  logic [7:0] cam_slot;

  corby_merge_cam u_cam (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (do_close),
    .lookup_key({head_group, head_row}),
    .hit       (cam_hit),
    .hit_slot  (cam_slot),
    .write     (s_valid && s_alloc),
    .write_slot(s_slot),
    .write_key (s_key)
  );

  // STAGE C
  // Slots allocated in the two cycles before the R stage reach the CAM too late for this
  // lookup but may already be written to the RAM, so they are found here and read.
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= enter;
    end
  end

  always_ff @(posedge clk) begin
    c_main <= (head_kind == KIND_MAIN);
    c_key <= {head_group, head_row};
    c_map <= head_map;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_main <= c_main;
    r_key <= c_key;
    r_map <= c_map;
    r_alloc_hit <= (s_valid && s_alloc && s_key == c_key) || (h1_valid && h1_alloc && h1_key == c_key);
    r_alloc_slot <= (s_valid && s_alloc && s_key == c_key) ? s_slot : h1_slot;
    r_may_read <= c_valid && c_main && !(r_valid && r_main && r_key == c_key) &&
                  !(w_valid && w_main && w_key == c_key) && !(m_valid && m_main && m_key == c_key);
  end

  // STAGE R
  // A read of the map RAM takes the port, and the head record waits one cycle for it so
  // that a free port cycle follows for the queued writes. A hit on a word that one of the
  // three records ahead merges needs no read, because the bypass supplies that word.
  logic       r_hit;
  logic [7:0] r_slot;
  logic       r_map_read;

  logic [14:0] queue_key [QUEUE_DEPTH];
  logic [7:0]  queue_slot [QUEUE_DEPTH];
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic        queue_write;

  assign r_hit = cam_hit || r_alloc_hit;
  assign r_slot = cam_hit ? cam_slot : r_alloc_slot;
  assign r_map_read = r_may_read && r_hit;
  assign queue_write = !r_map_read && (queue_count != '0);

  assign cap_map_ren = r_map_read;
  assign cap_map_wen = queue_write;
  assign cap_map_addr = r_map_read ? r_slot : queue_slot[0];
  assign cap_map_wdata = queue_data[0];

  assign cap_rf_ren = r_valid && !r_main;
  assign cap_rf_raddr = {r_key[1:0], r_key[14:11]};

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      stall_q <= r_map_read;
      w_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_main <= r_main;
    w_key <= r_key;
    w_map <= r_map;
    w_hit <= r_hit;
    w_slot <= r_slot;
    w_read <= r_map_read;
  end

  // STAGE W
  // The newest copy of the word is chosen here from the store stage and the write queue
  // (main words) or from the store stage and the one before (spare-row words). The word
  // of the record one stage ahead is taken in M.
  logic        s_key_equal;
  logic        h1_key_equal;
  logic        w_alloc_s;
  logic        w_alloc_h1;
  logic        w_from_s;
  logic        w_from_h1;
  logic        w_from_queue;
  logic        w_bypass;
  logic [63:0] w_queue_data;
  logic [3:0]  w_group;
  logic [5:0]  w_entry;
  logic        w_rf_valid;

  logic [47:0]  rf_valid;
  logic [63:0]  rf_valid_word;   // rf_valid padded for the entry index

  assign rf_valid_word = 64'(rf_valid);

  // column counts and must-repair columns
  logic [127:0] column_count [16];
  logic [1:0]   mr_count;
  logic [9:0]   mr_cols [3];
  logic [63:0]  w_mr_mask;

  assign w_group = w_key[14:11];
  assign s_key_equal = (s_key == w_key);
  assign h1_key_equal = (h1_key == w_key);
  assign w_alloc_s = s_valid && s_alloc && s_key_equal;
  assign w_alloc_h1 = h1_valid && h1_alloc && h1_key_equal;
  assign w_from_s = s_valid && s_write && (s_main == w_main) && s_key_equal;
  assign w_from_h1 = h1_valid && !h1_main && !w_main && h1_key_equal;

  always_comb begin
    w_from_queue = 1'b0;
    w_queue_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (3'(i) < queue_count && queue_key[i] == w_key && w_main) begin
        w_from_queue = 1'b1;
        w_queue_data = queue_data[i];
      end
    end
  end

  assign w_bypass = w_from_s || w_from_h1 || w_from_queue;

  // The spare-row entry valid bit is read a stage early, so the merge mux in M has registered
  // selects. The entry that the record in S sets needs no look here, since that record's
  // word comes by the bypass.
  assign w_entry = {w_key[1:0], w_key[14:11]};
  assign w_rf_valid = rf_valid_word[w_entry];

  always_comb begin
    w_mr_mask = '0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < mr_count && mr_cols[i][9:6] == w_group) begin
        w_mr_mask[mr_cols[i][5:0]] = 1'b1;
      end
    end
    if (s_valid && s_main && s_key[14:11] == w_group) begin
      w_mr_mask = w_mr_mask | s_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_main <= w_main;
    m_key <= w_key;
    m_map <= w_map;
    m_hit <= w_hit || w_alloc_s || w_alloc_h1;
    m_slot <= w_hit ? w_slot : (w_alloc_s ? s_slot : h1_slot);
    m_read <= w_read;
    m_bypass <= w_bypass;
    m_bypass_data <= w_from_s ? s_merged : (w_from_h1 ? h1_merged : w_queue_data);
    m_use_map <= w_main && w_read && !w_bypass;
    m_use_rf <= !w_main && w_rf_valid && !w_bypass;
    m_same_prev <= m_valid && (m_main == w_main) && (m_key == w_key);
    m_same_group <= m_valid && m_main && w_main && (m_key[14:11] == w_group);
    m_count <= column_count[w_group];
    m_mr_mask <= w_mr_mask;
  end

  // STAGE M
  logic        take_prev;
  logic [63:0] old_word;
  logic [63:0] added;
  logic [63:0] merged;
  logic [127:0] count_now;
  logic [127:0] count_new;
  logic [63:0] mr_mask;
  logic [63:0] counted;
  logic [63:0] new_mr;
  logic        outside;
  logic        hit_now;
  logic        store;
  logic [8:0]  word_count;
  logic        overflow;
  logic [63:0] c3;              // column counts at three
  logic [63:0] m_three;
  logic [63:0] s_three;

  assign take_prev = m_same_prev && s_write;

  always_comb begin
    if (take_prev) begin
      old_word = s_merged;
    end else begin
      old_word = m_bypass_data | (map_q & {64{m_use_map}}) | (rf_q & {64{m_use_rf}});
    end
  end

  assign added = m_map & ~old_word;
  assign merged = old_word | m_map;
  assign count_now = m_same_group ? s_count : m_count;
  assign mr_mask = m_mr_mask | (m_same_group ? s_bits : '0);
  assign counted = added & ~mr_mask;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      m_three[b] = (m_count[2*b +: 2] == 2'd3);
      s_three[b] = (s_count[2*b +: 2] == 2'd3);
      c3[b] = m_same_group ? s_three[b] : m_three[b];
      new_mr[b] = counted[b] && c3[b];
      count_new[2*b +: 2] = count_now[2*b +: 2] + 2'((counted[b] && !new_mr[b]));
    end
  end

  // A word wholly inside must-repair columns is not stored, counting the columns that this
  // word makes must-repair. If those overflow the list, the region is unrepairable and its
  // list is never analysed, so the difference does not matter. The test matters only for a
  // miss, whose old word is zero. Every must-repair column, listed or just found, holds a
  // count of three, so the counts at three alone decide. Both count sources are tested
  // before the select to keep the RAM read and the mask out of the store path.
  assign outside = m_same_group ? |(m_map & ~s_three) : |(m_map & ~m_three);
  assign hit_now = m_hit || take_prev;
  assign store = m_valid && m_main && !hit_now && outside && !word_count[8];

  always_ff @(posedge clk) begin
    if (wipe) begin
      word_count <= '0;
      overflow <= 1'b0;
    end else begin
      if (store) begin
        word_count <= word_count + 9'd1;
      end
      if (m_valid && m_main && !hit_now && outside && word_count[8]) begin
        overflow <= 1'b1;
      end
    end
  end

  // Column counts have one clock gate a group, and every gate opens for a wipe.
  for (genvar g = 0; g < 16; g++) begin : g_count
    logic         enable;
    logic         gclk;
    logic [127:0] count;

    assign enable = wipe || (m_valid && m_main && m_key[14:11] == 4'(g));

    corby_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      count <= wipe ? '0 : count_new;
    end

    assign column_count[g] = count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_main <= m_main;
    s_key <= m_key;
    s_slot <= hit_now ? (take_prev ? s_slot : m_slot) : word_count[7:0];
    s_write <= !m_main || hit_now || store;
    s_alloc <= store;
    s_merged <= merged;
    s_bits <= m_main ? new_mr : added;
    s_count <= count_new;
  end

  // STAGE S
  // must-repair column list
  logic [2:0] s_bit_count;    // set bits of s_bits, 0 to 4
  logic [5:0] new_low;
  logic [5:0] new_high;
  logic [5:0] new_middle;
  logic [63:0] set_below;     // a bit of s_bits is set below this one
  logic [63:0] set_above;
  logic [5:0] new_sorted [3];
  logic       s_column_update;
  logic       unrepairable;

  assign s_bit_count = count_to_four(s_bits);
  assign s_column_update = s_valid && s_main && (s_bit_count != '0);

  // The lowest, highest and middle bits are found from prefix ORs, so no step waits on a
  // priority chain. The middle one is used only when exactly three bits are set.
  always_comb begin
    set_below = s_bits << 1;
    set_above = s_bits >> 1;
    for (int d = 1; d < 64; d = 2 * d) begin
      set_below = set_below | (set_below << d);
      set_above = set_above | (set_above >> d);
    end
    new_low = '0;
    new_high = '0;
    new_middle = '0;
    for (int b = 0; b < 64; b++) begin
      new_low = new_low | ({6{s_bits[b] && !set_below[b]}} & 6'(b));
      new_high = new_high | ({6{s_bits[b] && !set_above[b]}} & 6'(b));
      new_middle = new_middle | ({6{s_bits[b] && set_below[b] && set_above[b]}} & 6'(b));
    end
    new_sorted[0] = new_low;
    new_sorted[1] = (s_bit_count == 3'd3) ? new_middle : new_high;
    new_sorted[2] = new_high;
  end

  always_ff @(posedge clk) begin
    if (wipe) begin
      mr_count <= '0;
      unrepairable <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        mr_cols[i] <= '0;
      end
    end else if (s_column_update) begin
      if (3'(mr_count) + s_bit_count > 3'd3) begin
        unrepairable <= 1'b1;
      end else begin
        mr_count <= mr_count + s_bit_count[1:0];
        for (int i = 0; i < 3; i++) begin
          for (int n = 0; n < 3; n++) begin
            if (3'(n) < s_bit_count && 2'(i) == mr_count + 2'(n)) begin
              mr_cols[i] <= {s_key[14:11], new_sorted[n]};
            end
          end
        end
      end
    end
  end

  // write queue of the map RAM
  // Reads win the single port. The stall after each read bounds the queue at four.
  logic queue_push;

  assign queue_push = s_valid && s_main && s_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_write);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && 3'(i) == queue_count - 3'(queue_write)) begin
        queue_key[i] <= s_key;
        queue_slot[i] <= s_slot;
        queue_data[i] <= s_merged;
      end else if (queue_write && i < QUEUE_DEPTH - 1) begin
        queue_key[i] <= queue_key[i + 1];
        queue_slot[i] <= queue_slot[i + 1];
        queue_data[i] <= queue_data[i + 1];
      end
    end
  end

  // A hit always finds its old word in the RAM read, the bypass or the word ahead.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_push && queue_count - 3'(queue_write) == 3'(QUEUE_DEPTH)));
      assert (!(m_valid && m_main && m_hit && !take_prev && !m_bypass && !m_read));
      assert (!(m_valid && m_main && !hit_now && old_word != '0));
      assert (!(m_valid && m_main && (mr_mask & ~c3) != '0));
    end
  end

  // spare rows
  logic [2:0] row_bits [3];
  logic [3:0] row_sum [3];
  logic [5:0] s_entry;

  assign s_entry = {s_key[1:0], s_key[14:11]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row_sum[k] = 4'(row_bits[k]) + 4'(s_bit_count);
    end
  end

  assign cap_rf_wen = s_valid && !s_main;
  assign cap_rf_waddr = s_entry;
  assign cap_rf_wdata = s_merged;

  always_ff @(posedge clk) begin
    if (wipe) begin
      rf_valid <= '0;
      for (int k = 0; k < 3; k++) begin
        row_bits[k] <= '0;
      end
    end else if (s_valid && !s_main) begin
      rf_valid[s_entry] <= 1'b1;
      for (int k = 0; k < 3; k++) begin
        if (s_key[1:0] == 2'(k)) begin
          row_bits[k] <= (row_sum[k] > 4'd4) ? 3'd4 : row_sum[k][2:0];
        end
      end
    end
  end

  // history for the bypass and allocation checks
  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
      h1_alloc <= 1'b0;
      t_valid <= 1'b0;
    end else begin
      h1_valid <= s_valid;
      h1_alloc <= s_valid && s_alloc;
      t_valid <= queue_push;
    end
  end

  always_ff @(posedge clk) begin
    h1_main <= s_main;
    h1_key <= s_key;
    h1_slot <= s_slot;
    h1_merged <= s_merged;
    t_slot <= s_slot;
    t_key <= s_key;
    t_must_repair <= count_to_four(s_merged) == 3'd4;
  end

  // STAGE T
  assign cap_adr_wen = t_valid;
  assign cap_adr_addr = t_slot;
  assign cap_adr_wdata = {16'd0, t_must_repair, t_key};

  // REGION CLOSE
  logic [2:0] row_unusable;

  assign drained = !c_valid && !r_valid && !w_valid && !m_valid && !s_valid && !t_valid &&
                   (queue_count == '0) && !scl_wen_q;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row_unusable[k] = row_bits[k][2];
    end
  end

  assign close_meta = {rf_valid, scl_count, crossing, col_unusable, row_unusable,
                       mr_cols[2], mr_cols[1], mr_cols[0], mr_count, unrepairable, dropped,
                       overflow, word_count, region_tag};

endmodule
