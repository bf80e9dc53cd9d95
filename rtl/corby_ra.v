// Redundancy analyzer of one DUT site, with its fail-list banks, memory BIST and register port.
module corby_ra #(
  parameter int ANALYZERS = 11
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        fail_valid,
  output logic        fail_ready,
  input  logic [95:0] fail_data,

  output logic        sol_valid,
  input  logic        sol_ready,
  output logic [79:0] sol_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  input  logic        test_mode
);

  localparam int LEG0 = ANALYZERS / 2;

  // RESETS
  logic core_reset;
  logic reg_reset;

  corby_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  corby_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // REGISTER PORT
  logic        req_level;
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] core_rdata;

  corby_reg_if u_reg_if (
    .clk        (reg_clk),
    .rst        (reg_reset),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_level  (ack_level),
    .core_rdata (core_rdata)
  );

  logic        bist_start;
  logic        bist_idle;
  logic        first_accept;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] bist_fail;
  logic        cap_open;
  logic        cap_idle;
  logic        ana_busy;
  logic [7:0]  bank_state;
  logic        sol_taken;
  logic        sol_overflow;
  logic        drop_pulse;

  corby_reg_file #(.ANALYZERS(ANALYZERS)) u_reg_file (
    .clk          (core_clk),
    .rst          (core_reset),
    .req_level    (req_level),
    .req_we       (req_we),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack_level    (ack_level),
    .rdata        (core_rdata),
    .bist_start   (bist_start),
    .bist_idle    (bist_idle),
    .first_accept (first_accept),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .cap_open     (cap_open),
    .ana_busy     (ana_busy),
    .bank_state   (bank_state),
    .sol_taken    (sol_taken),
    .sol_overflow (sol_overflow),
    .drop_pulse   (drop_pulse)
  );

  // BIST ENGINE
  logic       bist_mode;
  logic       bist_we;
  logic       bist_re;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;

  corby_mbist u_mbist (
    .clk         (core_clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .bist_mode   (bist_mode),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  // Idle for a start: every bank free and capture empty.
  assign bist_idle = (bank_state == 8'd0) && cap_idle && !ana_busy;

  // BANKS
  // Collar index is kind * 4 + bank, the bit order of BIST_FAIL.
  logic [15:0]      func_wen;
  logic [16*8-1:0]  func_waddr;
  logic [16*64-1:0] func_wdata;
  logic [15:0]      func_ren;
  logic [16*8-1:0]  func_raddr;
  logic [16*64-1:0] rdata_q;

  corby_bank u_bank0 (
    .clk         (core_clk),
    .func_wen    ({func_wen[12],            func_wen[8],             func_wen[4],             func_wen[0]}),
    .func_waddr  ({func_waddr[12*8 +: 8],   func_waddr[8*8 +: 8],    func_waddr[4*8 +: 8],    func_waddr[0*8 +: 8]}),
    .func_wdata  ({func_wdata[12*64 +: 64], func_wdata[8*64 +: 64],  func_wdata[4*64 +: 64],  func_wdata[0*64 +: 64]}),
    .func_ren    ({func_ren[12],            func_ren[8],             func_ren[4],             func_ren[0]}),
    .func_raddr  ({func_raddr[12*8 +: 8],   func_raddr[8*8 +: 8],    func_raddr[4*8 +: 8],    func_raddr[0*8 +: 8]}),
    .rdata_q     ({rdata_q[12*64 +: 64],    rdata_q[8*64 +: 64],     rdata_q[4*64 +: 64],     rdata_q[0*64 +: 64]}),
    .bist_mode   (bist_mode),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   ({bist_fail[12], bist_fail[8], bist_fail[4], bist_fail[0]})
  );

  corby_bank u_bank1 (
    .clk         (core_clk),
    .func_wen    ({func_wen[13],            func_wen[9],             func_wen[5],             func_wen[1]}),
    .func_waddr  ({func_waddr[13*8 +: 8],   func_waddr[9*8 +: 8],    func_waddr[5*8 +: 8],    func_waddr[1*8 +: 8]}),
    .func_wdata  ({func_wdata[13*64 +: 64], func_wdata[9*64 +: 64],  func_wdata[5*64 +: 64],  func_wdata[1*64 +: 64]}),
    .func_ren    ({func_ren[13],            func_ren[9],             func_ren[5],             func_ren[1]}),
    .func_raddr  ({func_raddr[13*8 +: 8],   func_raddr[9*8 +: 8],    func_raddr[5*8 +: 8],    func_raddr[1*8 +: 8]}),
    .rdata_q     ({rdata_q[13*64 +: 64],    rdata_q[9*64 +: 64],     rdata_q[5*64 +: 64],     rdata_q[1*64 +: 64]}),
    .bist_mode   (bist_mode),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   ({bist_fail[13], bist_fail[9], bist_fail[5], bist_fail[1]})
  );

  corby_bank u_bank2 (
    .clk         (core_clk),
    .func_wen    ({func_wen[14],            func_wen[10],            func_wen[6],             func_wen[2]}),
    .func_waddr  ({func_waddr[14*8 +: 8],   func_waddr[10*8 +: 8],   func_waddr[6*8 +: 8],    func_waddr[2*8 +: 8]}),
    .func_wdata  ({func_wdata[14*64 +: 64], func_wdata[10*64 +: 64], func_wdata[6*64 +: 64],  func_wdata[2*64 +: 64]}),
    .func_ren    ({func_ren[14],            func_ren[10],            func_ren[6],             func_ren[2]}),
    .func_raddr  ({func_raddr[14*8 +: 8],   func_raddr[10*8 +: 8],   func_raddr[6*8 +: 8],    func_raddr[2*8 +: 8]}),
    .rdata_q     ({rdata_q[14*64 +: 64],    rdata_q[10*64 +: 64],    rdata_q[6*64 +: 64],     rdata_q[2*64 +: 64]}),
    .bist_mode   (bist_mode),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   ({bist_fail[14], bist_fail[10], bist_fail[6], bist_fail[2]})
  );

  corby_bank u_bank3 (
    .clk         (core_clk),
    .func_wen    ({func_wen[15],            func_wen[11],            func_wen[7],             func_wen[3]}),
    .func_waddr  ({func_waddr[15*8 +: 8],   func_waddr[11*8 +: 8],   func_waddr[7*8 +: 8],    func_waddr[3*8 +: 8]}),
    .func_wdata  ({func_wdata[15*64 +: 64], func_wdata[11*64 +: 64], func_wdata[7*64 +: 64],  func_wdata[3*64 +: 64]}),
    .func_ren    ({func_ren[15],            func_ren[11],            func_ren[7],             func_ren[3]}),
    .func_raddr  ({func_raddr[15*8 +: 8],   func_raddr[11*8 +: 8],   func_raddr[7*8 +: 8],    func_raddr[3*8 +: 8]}),
    .rdata_q     ({rdata_q[15*64 +: 64],    rdata_q[11*64 +: 64],    rdata_q[7*64 +: 64],     rdata_q[3*64 +: 64]}),
    .bist_mode   (bist_mode),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   ({bist_fail[15], bist_fail[11], bist_fail[7], bist_fail[3]})
  );

  // CAPTURE
  logic         alloc_ok;
  logic         alloc;
  logic         close;
  logic [118:0] close_meta;
  logic         cap_map_wen;
  logic         cap_map_ren;
  logic [7:0]   cap_map_addr;
  logic [63:0]  cap_map_wdata;
  logic [63:0]  fill_map_q;
  logic         cap_adr_wen;
  logic [7:0]   cap_adr_addr;
  logic [31:0]  cap_adr_wdata;
  logic         cap_scl_wen;
  logic [5:0]   cap_scl_addr;
  logic [27:0]  cap_scl_wdata;
  logic         cap_rf_wen;
  logic [5:0]   cap_rf_waddr;
  logic [63:0]  cap_rf_wdata;
  logic         cap_rf_ren;
  logic [5:0]   cap_rf_raddr;
  logic [63:0]  fill_rf_q;

  corby_capture u_capture (
    .clk           (core_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .fail_valid    (fail_valid),
    .fail_ready    (fail_ready),
    .fail_data     (fail_data),
    .bist_hold     (bist_start | bist_busy),
    .first_accept  (first_accept),
    .cap_open      (cap_open),
    .cap_idle      (cap_idle),
    .drop_pulse    (drop_pulse),
    .alloc_ok      (alloc_ok),
    .alloc         (alloc),
    .close         (close),
    .close_meta    (close_meta),
    .cap_map_wen   (cap_map_wen),
    .cap_map_ren   (cap_map_ren),
    .cap_map_addr  (cap_map_addr),
    .cap_map_wdata (cap_map_wdata),
    .map_q         (fill_map_q),
    .cap_adr_wen   (cap_adr_wen),
    .cap_adr_addr  (cap_adr_addr),
    .cap_adr_wdata (cap_adr_wdata),
    .cap_scl_wen   (cap_scl_wen),
    .cap_scl_addr  (cap_scl_addr),
    .cap_scl_wdata (cap_scl_wdata),
    .cap_rf_wen    (cap_rf_wen),
    .cap_rf_waddr  (cap_rf_waddr),
    .cap_rf_wdata  (cap_rf_wdata),
    .cap_rf_ren    (cap_rf_ren),
    .cap_rf_raddr  (cap_rf_raddr),
    .rf_q          (fill_rf_q)
  );

  // BANK CONTROL
  logic         head_valid;
  logic [1:0]   head_bank;
  logic [118:0] head_meta;
  logic         seq_take;
  logic [1:0]   ana_bank;
  logic         seq_map_ren;
  logic [7:0]   seq_map_addr;
  logic         seq_scl_ren;
  logic [5:0]   seq_scl_addr;
  logic         seq_rf_ren;
  logic [5:0]   seq_rf_raddr;
  logic [63:0]  ana_scl_q;
  logic [63:0]  ana_rf_q;

  corby_bank_ctrl u_bank_ctrl (
    .clk           (core_clk),
    .rst           (core_reset),
    .bist_mode     (bist_mode),
    .alloc_ok      (alloc_ok),
    .alloc_bank    (),
    .alloc         (alloc),
    .close         (close),
    .close_meta    (close_meta),
    .bank_state    (bank_state),
    .head_valid    (head_valid),
    .head_bank     (head_bank),
    .head_meta     (head_meta),
    .seq_take      (seq_take),
    .sol_taken     (sol_taken),
    .cap_map_wen   (cap_map_wen),
    .cap_map_ren   (cap_map_ren),
    .cap_map_addr  (cap_map_addr),
    .cap_map_wdata (cap_map_wdata),
    .cap_adr_wen   (cap_adr_wen),
    .cap_adr_addr  (cap_adr_addr),
    .cap_adr_wdata (cap_adr_wdata),
    .cap_scl_wen   (cap_scl_wen),
    .cap_scl_addr  (cap_scl_addr),
    .cap_scl_wdata (cap_scl_wdata),
    .cap_rf_wen    (cap_rf_wen),
    .cap_rf_waddr  (cap_rf_waddr),
    .cap_rf_wdata  (cap_rf_wdata),
    .cap_rf_ren    (cap_rf_ren),
    .cap_rf_raddr  (cap_rf_raddr),
    .cap_map_q     (fill_map_q),
    .cap_rf_q      (fill_rf_q),
    .seq_map_ren   (seq_map_ren),
    .seq_map_addr  (seq_map_addr),
    .seq_scl_ren   (seq_scl_ren),
    .seq_scl_addr  (seq_scl_addr),
    .seq_rf_ren    (seq_rf_ren),
    .seq_rf_raddr  (seq_rf_raddr),
    .seq_scl_q     (ana_scl_q),
    .seq_rf_q      (ana_rf_q),
    .func_wen      (func_wen),
    .func_waddr    (func_waddr),
    .func_wdata    (func_wdata),
    .func_ren      (func_ren),
    .func_raddr    (func_raddr),
    .rdata_q       (rdata_q)
  );

  // SEQUENCER
  logic        rec_valid;
  logic [2:0]  rec_kind;
  logic [79:0] rec_payload;
  logic        rec_from_ram;
  logic        round_end;
  logic        last_round;
  logic        round_number;
  logic        sel_ready;
  logic [7:0]  info_tag;
  logic        info_dropped;
  logic [1:0]  status_pre;
  logic [3:0]  ur_count;
  logic [98:0] ur_rows;
  logic [26:0] ur_masks;
  logic [3:0]  uc_count;
  logic [89:0] uc_cols;
  logic [26:0] uc_masks;

  corby_sequencer #(.ANALYZERS(ANALYZERS)) u_sequencer (
    .clk          (core_clk),
    .rst          (core_reset),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_meta    (head_meta),
    .seq_take     (seq_take),
    .ana_bank     (ana_bank),
    .ana_busy     (ana_busy),
    .seq_map_ren  (seq_map_ren),
    .seq_map_addr (seq_map_addr),
    .seq_scl_ren  (seq_scl_ren),
    .seq_scl_addr (seq_scl_addr),
    .seq_rf_ren   (seq_rf_ren),
    .seq_rf_raddr (seq_rf_raddr),
    .scl_q        (ana_scl_q),
    .rf_q         (ana_rf_q),
    .rec_valid    (rec_valid),
    .rec_kind     (rec_kind),
    .rec_payload  (rec_payload),
    .rec_from_ram (rec_from_ram),
    .round_end    (round_end),
    .last_round   (last_round),
    .round_number (round_number),
    .sel_ready    (sel_ready),
    .info_tag     (info_tag),
    .info_dropped (info_dropped),
    .status_pre   (status_pre),
    .ur_count     (ur_count),
    .ur_rows      (ur_rows),
    .ur_masks     (ur_masks),
    .uc_count     (uc_count),
    .uc_cols      (uc_cols),
    .uc_masks     (uc_masks)
  );

  // BROADCAST
  logic [83:0] rec_leg0;
  logic [83:0] rec_leg1;

  corby_broadcast u_broadcast (
    .clk          (core_clk),
    .rst          (core_reset),
    .bank_select  (ana_bank),
    .map_q        ({rdata_q[3*64 +: 64], rdata_q[2*64 +: 64], rdata_q[1*64 +: 64], rdata_q[0*64 +: 64]}),
    .adr_q        ({rdata_q[7*64 +: 32], rdata_q[6*64 +: 32], rdata_q[5*64 +: 32], rdata_q[4*64 +: 32]}),
    .rec_valid    (rec_valid),
    .rec_kind     (rec_kind),
    .rec_payload  (rec_payload),
    .rec_from_ram (rec_from_ram),
    .seq_map_ren  (seq_map_ren),
    .rec_leg0     (rec_leg0),
    .rec_leg1     (rec_leg1)
  );

  // ANALYZERS
  localparam int RESULT = 1 + 3 + 6 + 2 + 33 + 2 + 30 + 9 + 9 + 1;

  logic [ANALYZERS*RESULT-1:0] results;

  for (genvar index = 0; index < ANALYZERS; index++) begin : g_analyzer
    corby_analyzer #(.INDEX(index), .ANALYZERS(ANALYZERS)) u_analyzer (
      .clk         (core_clk),
      .rst         (core_reset),
      .scan_en     (scan_en),
      .rec         (index < LEG0 ? rec_leg0 : rec_leg1),
      .res_success (results[index*RESULT + 95]),
      .res_cost    (results[index*RESULT + 92 +: 3]),
      .res_subset  (results[index*RESULT + 86 +: 6]),
      .res_nrows   (results[index*RESULT + 84 +: 2]),
      .res_rows    (results[index*RESULT + 51 +: 33]),
      .res_ncols   (results[index*RESULT + 49 +: 2]),
      .res_cols    (results[index*RESULT + 19 +: 30]),
      .res_uncov_r (results[index*RESULT + 10 +: 9]),
      .res_uncov_c (results[index*RESULT + 1 +: 9]),
      .res_active  (results[index*RESULT + 0])
    );
  end

  // SELECTOR
  corby_selector #(.ANALYZERS(ANALYZERS)) u_selector (
    .clk          (core_clk),
    .rst          (core_reset),
    .round_end    (round_end),
    .last_round   (last_round),
    .round_number (round_number),
    .sel_ready    (sel_ready),
    .info_tag     (info_tag),
    .info_dropped (info_dropped),
    .status_pre   (status_pre),
    .ur_count     (ur_count),
    .ur_rows      (ur_rows),
    .ur_masks     (ur_masks),
    .uc_count     (uc_count),
    .uc_cols      (uc_cols),
    .uc_masks     (uc_masks),
    .results      (results),
    .sol_valid    (sol_valid),
    .sol_ready    (sol_ready),
    .sol_data     (sol_data),
    .sol_taken    (sol_taken),
    .sol_overflow (sol_overflow)
  );

endmodule
