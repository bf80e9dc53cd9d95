// Bank states, analysis queue and the routing of capture and sequencer ports to the four banks.
module corby_bank_ctrl #(
  parameter int META_WIDTH = 119
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  bist_mode,

  // REGION CONTROL FROM CAPTURE
  input  logic                  alloc,
  input  logic                  close,
  input  logic [META_WIDTH-1:0] close_meta,
  output logic                  alloc_ok,
  output logic [1:0]            alloc_bank,
  output logic [7:0]            bank_state,

  // ANALYSIS QUEUE
  output logic                  head_valid,
  output logic [1:0]            head_bank,
  output logic [META_WIDTH-1:0] head_meta,
  input  logic                  seq_take,
  input  logic                  sol_taken,

  // CAPTURE PORTS
  input  logic                  cap_map_wen,
  input  logic                  cap_map_ren,
  input  logic [7:0]            cap_map_addr,
  input  logic [63:0]           cap_map_wdata,
  output logic [63:0]           cap_map_q,
  input  logic                  cap_adr_wen,
  input  logic [7:0]            cap_adr_addr,
  input  logic [31:0]           cap_adr_wdata,
  input  logic                  cap_scl_wen,
  input  logic [5:0]            cap_scl_addr,
  input  logic [27:0]           cap_scl_wdata,
  input  logic                  cap_rf_wen,
  input  logic [5:0]            cap_rf_waddr,
  input  logic [63:0]           cap_rf_wdata,
  input  logic                  cap_rf_ren,
  input  logic [5:0]            cap_rf_raddr,
  output logic [63:0]           cap_rf_q,

  // SEQUENCER PORTS
  input  logic                  seq_map_ren,
  input  logic [7:0]            seq_map_addr,
  input  logic                  seq_scl_ren,
  input  logic [5:0]            seq_scl_addr,
  input  logic                  seq_rf_ren,
  input  logic [5:0]            seq_rf_raddr,
  output logic [63:0]           seq_scl_q,
  output logic [63:0]           seq_rf_q,

  // COLLARS, INDEX 4*KIND+BANK (KIND 0 MAP, 1 ADR, 2 SCL, 3 RF)
  output logic [15:0]           func_wen,
  output logic [127:0]          func_waddr,
  output logic [1023:0]         func_wdata,
  output logic [15:0]           func_ren,
  output logic [127:0]          func_raddr,
  input  logic [1023:0]         rdata_q
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] FILLING   = 2'd1;
  localparam logic [1:0] FULL      = 2'd2;
  localparam logic [1:0] ANALYSING = 2'd3;

  // BANK STATES
  // Banks are filled, queued, taken and freed in the same rotation, so three pointers
  // make the queue and the free bank is always the one at the fill pointer.
  logic [1:0] state [4];
  logic [1:0] fill_ptr;
  logic [1:0] fill_bank;
  logic [1:0] take_ptr;
  logic [1:0] free_ptr;
  logic [3:0] cap_select;   // one-hot filling bank, zero between regions
  logic [3:0] read_select;  // one-hot bank that the sequencer reads

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        state[b] <= FREE;
      end
      fill_ptr <= '0;
      fill_bank <= '0;
      take_ptr <= '0;
      free_ptr <= '0;
      cap_select <= '0;
      read_select <= '0;
    end else begin
      if (close) begin
        state[fill_bank] <= FULL;
        cap_select <= '0;
      end

      if (alloc) begin
        state[fill_ptr] <= FILLING;
        fill_bank <= fill_ptr;
        fill_ptr <= fill_ptr + 2'd1;
        cap_select <= 4'b0001 << fill_ptr;
      end

      if (seq_take) begin
        state[take_ptr] <= ANALYSING;
        take_ptr <= take_ptr + 2'd1;
        read_select <= 4'b0001 << take_ptr;
      end

      if (sol_taken) begin
        state[free_ptr] <= FREE;
        free_ptr <= free_ptr + 2'd1;
        if (!seq_take) begin
          read_select <= read_select & ~(4'b0001 << free_ptr);
        end
      end
    end
  end

  assign alloc_ok = (state[fill_ptr] == FREE) && !bist_mode;
  assign alloc_bank = fill_ptr;
  assign bank_state = {state[3], state[2], state[1], state[0]};

  // REGION METADATA
  logic [META_WIDTH-1:0] meta [4];

  always_ff @(posedge clk) begin
    if (close) begin
      meta[fill_bank] <= close_meta;
    end
  end

  assign head_valid = (state[take_ptr] == FULL);
  assign head_bank = take_ptr;
  assign head_meta = meta[take_ptr];

  // COLLAR ROUTING
  // The sequencer's addresses pass a single 2:1 mux on their way to the collars, because
  // they start the six-cycle read-to-decision path.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      func_wen[b] = cap_select[b] & cap_map_wen;
      func_waddr[8*b +: 8] = cap_map_addr;
      func_wdata[64*b +: 64] = cap_map_wdata;
      func_ren[b] = (read_select[b] & seq_map_ren) | (cap_select[b] & cap_map_ren);
      func_raddr[8*b +: 8] = read_select[b] ? seq_map_addr : cap_map_addr;

      func_wen[4 + b] = cap_select[b] & cap_adr_wen;
      func_waddr[8*(4 + b) +: 8] = cap_adr_addr;
      func_wdata[64*(4 + b) +: 64] = 64'(cap_adr_wdata);
      func_ren[4 + b] = read_select[b] & seq_map_ren;
      func_raddr[8*(4 + b) +: 8] = seq_map_addr;

      func_wen[8 + b] = cap_select[b] & cap_scl_wen;
      func_waddr[8*(8 + b) +: 8] = 8'(cap_scl_addr);
      func_wdata[64*(8 + b) +: 64] = 64'(cap_scl_wdata);
      func_ren[8 + b] = read_select[b] & seq_scl_ren;
      func_raddr[8*(8 + b) +: 8] = 8'(seq_scl_addr);

      func_wen[12 + b] = cap_select[b] & cap_rf_wen;
      func_waddr[8*(12 + b) +: 8] = 8'(cap_rf_waddr);
      func_wdata[64*(12 + b) +: 64] = cap_rf_wdata;
      func_ren[12 + b] = (read_select[b] & seq_rf_ren) | (cap_select[b] & cap_rf_ren);
      func_raddr[8*(12 + b) +: 8] = read_select[b] ? 8'(seq_rf_raddr) : 8'(cap_rf_raddr);
    end
  end

  // READ DATA
  always_comb begin
    cap_map_q = '0;
    cap_rf_q = '0;
    seq_scl_q = '0;
    seq_rf_q = '0;
    for (int b = 0; b < 4; b++) begin
      cap_map_q = cap_map_q | ({64{cap_select[b]}} & rdata_q[64*b +: 64]);
      cap_rf_q = cap_rf_q | ({64{cap_select[b]}} & rdata_q[64*(12 + b) +: 64]);
      seq_scl_q = seq_scl_q | ({64{read_select[b]}} & rdata_q[64*(8 + b) +: 64]);
      seq_rf_q = seq_rf_q | ({64{read_select[b]}} & rdata_q[64*(12 + b) +: 64]);
    end
  end

endmodule
