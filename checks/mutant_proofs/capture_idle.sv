module capture_idle_unit #(
  parameter bit MUTANT = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          fail_valid,
  input  logic [95:0]   fail_data,
  input  logic          bist_hold,
  input  logic          bist_mode,
  input  logic          take_request,
  input  logic          free_request,
  input  logic          seq_map_ren,
  input  logic [7:0]    seq_map_addr,
  input  logic          seq_scl_ren,
  input  logic [5:0]    seq_scl_addr,
  input  logic          seq_rf_ren,
  input  logic [5:0]    seq_rf_raddr,
  input  logic [1023:0] rdata_q,
  output logic          fail_ready,
  output logic          start_idle,
  output logic          filling_held
);

  // ANALYSIS SIDE
  // The sequencer takes a bank only when the queue head is full, and the selector frees a bank only
  // after its solution has moved, which is the analysing bank at the free pointer. The free pointer
  // is kept here in the same rotation as in the bank control.
  logic       seq_take;
  logic       sol_taken;
  logic [1:0] free_ptr;
  logic       head_valid;
  logic [7:0] bank_state;

  assign seq_take = take_request && head_valid && !rst;
  assign sol_taken = free_request && (bank_state[2*free_ptr +: 2] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_ptr <= '0;
    end else if (sol_taken) begin
      free_ptr <= free_ptr + 2'd1;
    end
  end

  // CAPTURE AND BANK CONTROL
  logic         first_accept;
  logic         cap_open;
  logic         cap_idle;
  logic         drop_pulse;
  logic         alloc_ok;
  logic [1:0]   alloc_bank;
  logic         alloc;
  logic         close;
  logic [118:0] close_meta;
  logic [1:0]   head_bank;
  logic [118:0] head_meta;
  logic         cap_map_wen;
  logic         cap_map_ren;
  logic [7:0]   cap_map_addr;
  logic [63:0]  cap_map_wdata;
  logic [63:0]  cap_map_q;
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
  logic [63:0]  cap_rf_q;
  logic [63:0]  seq_scl_q;
  logic [63:0]  seq_rf_q;
  logic [15:0]  func_wen;
  logic [127:0] func_waddr;
  logic [1023:0] func_wdata;
  logic [15:0]  func_ren;
  logic [127:0] func_raddr;

  if (MUTANT) begin : g_mutant
    corby_capture_mutant u_capture (.*, .map_q(cap_map_q), .rf_q(cap_rf_q));
  end else begin : g_original
    corby_capture u_capture (.*, .map_q(cap_map_q), .rf_q(cap_rf_q));
  end

  corby_bank_ctrl u_bank_ctrl (.*);

  // COMPARED OUTPUT
  // The register file takes cap_idle only into bist_idle and first_accept only against it, so the
  // start decision sees exactly this term.
  assign start_idle = (bank_state == 8'd0) && cap_idle && !first_accept;

  // While a region is open, the bank behind the fill pointer is filling. The mutant side gives this
  // as an output and the original side a constant 1, so the miter asserts it too and the property
  // becomes inductive.
  logic [1:0] last_alloc;

  assign last_alloc = alloc_bank - 2'd1;
  assign filling_held = MUTANT ? (!cap_open || (bank_state[2*last_alloc +: 2] == 2'd1)) : 1'b1;

endmodule

module capture_idle_original (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          fail_valid,
  input  logic [95:0]   fail_data,
  input  logic          bist_hold,
  input  logic          bist_mode,
  input  logic          take_request,
  input  logic          free_request,
  input  logic          seq_map_ren,
  input  logic [7:0]    seq_map_addr,
  input  logic          seq_scl_ren,
  input  logic [5:0]    seq_scl_addr,
  input  logic          seq_rf_ren,
  input  logic [5:0]    seq_rf_raddr,
  input  logic [1023:0] rdata_q,
  output logic          fail_ready,
  output logic          start_idle,
  output logic          filling_held
);

  capture_idle_unit #(.MUTANT(0)) u_unit (.*);

endmodule

module capture_idle_mutant (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          fail_valid,
  input  logic [95:0]   fail_data,
  input  logic          bist_hold,
  input  logic          bist_mode,
  input  logic          take_request,
  input  logic          free_request,
  input  logic          seq_map_ren,
  input  logic [7:0]    seq_map_addr,
  input  logic          seq_scl_ren,
  input  logic [5:0]    seq_scl_addr,
  input  logic          seq_rf_ren,
  input  logic [5:0]    seq_rf_raddr,
  input  logic [1023:0] rdata_q,
  output logic          fail_ready,
  output logic          start_idle,
  output logic          filling_held
);

  capture_idle_unit #(.MUTANT(1)) u_unit (.*);

endmodule
