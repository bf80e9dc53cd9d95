module bank_select_unit #(
  parameter bit SIDE = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          fail_valid,
  input  logic [95:0]   fail_data,
  input  logic          bist_hold,
  input  logic          bist_mode,
  input  logic          seq_take,
  input  logic          sol_taken,
  input  logic          seq_map_ren,
  input  logic [7:0]    seq_map_addr,
  input  logic          seq_scl_ren,
  input  logic [5:0]    seq_scl_addr,
  input  logic          seq_rf_ren,
  input  logic [5:0]    seq_rf_raddr,
  input  logic [1023:0] rdata_q,
  output logic          fail_ready,
  output logic          first_accept,
  output logic          cap_open,
  output logic          cap_idle,
  output logic          drop_pulse,
  output logic          alloc_ok,
  output logic [1:0]    alloc_bank,
  output logic [7:0]    bank_state,
  output logic          head_valid,
  output logic [1:0]    head_bank,
  output logic [118:0]  head_meta,
  output logic [63:0]   seq_scl_q,
  output logic [63:0]   seq_rf_q,
  output logic [15:0]   func_wen,
  output logic [15:0]   func_ren,
  output logic [1151:0] write_seen,
  output logic [127:0]  raddr_seen,
  output logic [63:0]   map_seen,
  output logic [63:0]   rf_seen
);

  // Held low: with scan_en high every clock gate of capture opens, which is the shift mode of the
  // scan-inserted netlist and has no function in the RTL.
  logic scan_en;

  assign scan_en = 1'b0;

  // CAPTURE
  // One capture drives both bank controls and takes its read data from the original one. Capture uses
  // that data only in stage M and only for a valid record, which map_used and rf_used show, so comparing
  // it there stands for a second capture on the mutant bank control.
  logic         alloc;
  logic         close;
  logic [118:0] close_meta;
  logic         cap_map_wen;
  logic         cap_map_ren;
  logic [7:0]   cap_map_addr;
  logic [63:0]  cap_map_wdata;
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
  logic         map_used;
  logic         rf_used;

  logic           original_alloc_ok;
  logic [1:0]     original_alloc_bank;
  logic [7:0]     original_bank_state;
  logic           original_head_valid;
  logic [1:0]     original_head_bank;
  logic [118:0]   original_head_meta;
  logic [63:0]    original_cap_map_q;
  logic [63:0]    original_cap_rf_q;
  logic [63:0]    original_seq_scl_q;
  logic [63:0]    original_seq_rf_q;
  logic [15:0]    original_func_wen;
  logic [127:0]   original_func_waddr;
  logic [1023:0]  original_func_wdata;
  logic [15:0]    original_func_ren;
  logic [127:0]   original_func_raddr;
  logic           mutant_alloc_ok;
  logic [1:0]     mutant_alloc_bank;
  logic [7:0]     mutant_bank_state;
  logic           mutant_head_valid;
  logic [1:0]     mutant_head_bank;
  logic [118:0]   mutant_head_meta;
  logic [63:0]    mutant_cap_map_q;
  logic [63:0]    mutant_cap_rf_q;
  logic [63:0]    mutant_seq_scl_q;
  logic [63:0]    mutant_seq_rf_q;
  logic [15:0]    mutant_func_wen;
  logic [127:0]   mutant_func_waddr;
  logic [1023:0]  mutant_func_wdata;
  logic [15:0]    mutant_func_ren;
  logic [127:0]   mutant_func_raddr;

  corby_capture_probed u_capture (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fail_valid   (fail_valid),
    .fail_ready   (fail_ready),
    .fail_data    (fail_data),
    .bist_hold    (bist_hold),
    .first_accept (first_accept),
    .cap_open     (cap_open),
    .cap_idle     (cap_idle),
    .drop_pulse   (drop_pulse),
    .alloc_ok     (original_alloc_ok),
    .alloc        (alloc),
    .close        (close),
    .close_meta   (close_meta),
    .cap_map_wen  (cap_map_wen),
    .cap_map_ren  (cap_map_ren),
    .cap_map_addr (cap_map_addr),
    .cap_map_wdata(cap_map_wdata),
    .map_q        (original_cap_map_q),
    .cap_adr_wen  (cap_adr_wen),
    .cap_adr_addr (cap_adr_addr),
    .cap_adr_wdata(cap_adr_wdata),
    .cap_scl_wen  (cap_scl_wen),
    .cap_scl_addr (cap_scl_addr),
    .cap_scl_wdata(cap_scl_wdata),
    .cap_rf_wen   (cap_rf_wen),
    .cap_rf_waddr (cap_rf_waddr),
    .cap_rf_wdata (cap_rf_wdata),
    .cap_rf_ren   (cap_rf_ren),
    .cap_rf_raddr (cap_rf_raddr),
    .rf_q         (original_cap_rf_q),
    .map_used     (map_used),
    .rf_used      (rf_used)
  );

  // BANK CONTROLS
  corby_bank_ctrl u_original (
    .clk           (clk),
    .rst           (rst),
    .bist_mode     (bist_mode),
    .alloc         (alloc),
    .close         (close),
    .close_meta    (close_meta),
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
    .seq_map_ren   (seq_map_ren),
    .seq_map_addr  (seq_map_addr),
    .seq_scl_ren   (seq_scl_ren),
    .seq_scl_addr  (seq_scl_addr),
    .seq_rf_ren    (seq_rf_ren),
    .seq_rf_raddr  (seq_rf_raddr),
    .rdata_q       (rdata_q),
    .alloc_ok      (original_alloc_ok),
    .alloc_bank    (original_alloc_bank),
    .bank_state    (original_bank_state),
    .head_valid    (original_head_valid),
    .head_bank     (original_head_bank),
    .head_meta     (original_head_meta),
    .cap_map_q     (original_cap_map_q),
    .cap_rf_q      (original_cap_rf_q),
    .seq_scl_q     (original_seq_scl_q),
    .seq_rf_q      (original_seq_rf_q),
    .func_wen      (original_func_wen),
    .func_waddr    (original_func_waddr),
    .func_wdata    (original_func_wdata),
    .func_ren      (original_func_ren),
    .func_raddr    (original_func_raddr)
  );

  corby_bank_ctrl_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .bist_mode     (bist_mode),
    .alloc         (alloc),
    .close         (close),
    .close_meta    (close_meta),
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
    .seq_map_ren   (seq_map_ren),
    .seq_map_addr  (seq_map_addr),
    .seq_scl_ren   (seq_scl_ren),
    .seq_scl_addr  (seq_scl_addr),
    .seq_rf_ren    (seq_rf_ren),
    .seq_rf_raddr  (seq_rf_raddr),
    .rdata_q       (rdata_q),
    .alloc_ok      (mutant_alloc_ok),
    .alloc_bank    (mutant_alloc_bank),
    .bank_state    (mutant_bank_state),
    .head_valid    (mutant_head_valid),
    .head_bank     (mutant_head_bank),
    .head_meta     (mutant_head_meta),
    .cap_map_q     (mutant_cap_map_q),
    .cap_rf_q      (mutant_cap_rf_q),
    .seq_scl_q     (mutant_seq_scl_q),
    .seq_rf_q      (mutant_seq_rf_q),
    .func_wen      (mutant_func_wen),
    .func_waddr    (mutant_func_waddr),
    .func_wdata    (mutant_func_wdata),
    .func_ren      (mutant_func_ren),
    .func_raddr    (mutant_func_raddr)
  );

  // COMPARED OUTPUTS
  // A macro takes the address and data of a write only with its write enable, and the read address only
  // with its read enable.
  logic [127:0]  func_waddr;
  logic [1023:0] func_wdata;
  logic [127:0]  func_raddr;
  logic [63:0]   cap_map_q;
  logic [63:0]   cap_rf_q;

  assign alloc_ok = SIDE ? mutant_alloc_ok : original_alloc_ok;
  assign alloc_bank = SIDE ? mutant_alloc_bank : original_alloc_bank;
  assign bank_state = SIDE ? mutant_bank_state : original_bank_state;
  assign head_valid = SIDE ? mutant_head_valid : original_head_valid;
  assign head_bank = SIDE ? mutant_head_bank : original_head_bank;
  assign head_meta = SIDE ? mutant_head_meta : original_head_meta;
  assign seq_scl_q = SIDE ? mutant_seq_scl_q : original_seq_scl_q;
  assign seq_rf_q = SIDE ? mutant_seq_rf_q : original_seq_rf_q;
  assign func_wen = SIDE ? mutant_func_wen : original_func_wen;
  assign func_ren = SIDE ? mutant_func_ren : original_func_ren;
  assign func_waddr = SIDE ? mutant_func_waddr : original_func_waddr;
  assign func_wdata = SIDE ? mutant_func_wdata : original_func_wdata;
  assign func_raddr = SIDE ? mutant_func_raddr : original_func_raddr;
  assign cap_map_q = SIDE ? mutant_cap_map_q : original_cap_map_q;
  assign cap_rf_q = SIDE ? mutant_cap_rf_q : original_cap_rf_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_seen[72*i +: 72] = func_wen[i] ? {func_waddr[8*i +: 8], func_wdata[64*i +: 64]} : '0;
      raddr_seen[8*i +: 8] = func_ren[i] ? func_raddr[8*i +: 8] : '0;
    end
  end

  assign map_seen = map_used ? cap_map_q : '0;
  assign rf_seen = rf_used ? cap_rf_q : '0;

endmodule

module bank_select_original (
  input  logic          clk,
  input  logic          rst,
  input  logic          fail_valid,
  input  logic [95:0]   fail_data,
  input  logic          bist_hold,
  input  logic          bist_mode,
  input  logic          seq_take,
  input  logic          sol_taken,
  input  logic          seq_map_ren,
  input  logic [7:0]    seq_map_addr,
  input  logic          seq_scl_ren,
  input  logic [5:0]    seq_scl_addr,
  input  logic          seq_rf_ren,
  input  logic [5:0]    seq_rf_raddr,
  input  logic [1023:0] rdata_q,
  output logic          fail_ready,
  output logic          first_accept,
  output logic          cap_open,
  output logic          cap_idle,
  output logic          drop_pulse,
  output logic          alloc_ok,
  output logic [1:0]    alloc_bank,
  output logic [7:0]    bank_state,
  output logic          head_valid,
  output logic [1:0]    head_bank,
  output logic [118:0]  head_meta,
  output logic [63:0]   seq_scl_q,
  output logic [63:0]   seq_rf_q,
  output logic [15:0]   func_wen,
  output logic [15:0]   func_ren,
  output logic [1151:0] write_seen,
  output logic [127:0]  raddr_seen,
  output logic [63:0]   map_seen,
  output logic [63:0]   rf_seen
);

  bank_select_unit #(.SIDE(0)) u_unit (.*);

endmodule

module bank_select_mutant (
  input  logic          clk,
  input  logic          rst,
  input  logic          fail_valid,
  input  logic [95:0]   fail_data,
  input  logic          bist_hold,
  input  logic          bist_mode,
  input  logic          seq_take,
  input  logic          sol_taken,
  input  logic          seq_map_ren,
  input  logic [7:0]    seq_map_addr,
  input  logic          seq_scl_ren,
  input  logic [5:0]    seq_scl_addr,
  input  logic          seq_rf_ren,
  input  logic [5:0]    seq_rf_raddr,
  input  logic [1023:0] rdata_q,
  output logic          fail_ready,
  output logic          first_accept,
  output logic          cap_open,
  output logic          cap_idle,
  output logic          drop_pulse,
  output logic          alloc_ok,
  output logic [1:0]    alloc_bank,
  output logic [7:0]    bank_state,
  output logic          head_valid,
  output logic [1:0]    head_bank,
  output logic [118:0]  head_meta,
  output logic [63:0]   seq_scl_q,
  output logic [63:0]   seq_rf_q,
  output logic [15:0]   func_wen,
  output logic [15:0]   func_ren,
  output logic [1151:0] write_seen,
  output logic [127:0]  raddr_seen,
  output logic [63:0]   map_seen,
  output logic [63:0]   rf_seen
);

  bank_select_unit #(.SIDE(1)) u_unit (.*);

endmodule
