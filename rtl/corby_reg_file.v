// Core-side register file of the register port, with BIST control and event counters.
module corby_reg_file #(
  parameter int ANALYZERS = 20
) (
  input  logic        clk,
  input  logic        rst,

  // REQUEST FROM REG_CLK
  input  logic        req_level,  // reg_clk, synchronized here
  input  logic        req_we,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] rdata,

  // BIST
  output logic        bist_start,
  input  logic        bist_idle,
  input  logic        first_accept,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_fail,

  // STATUS AND EVENTS
  input  logic        cap_open,
  input  logic        ana_busy,
  input  logic [7:0]  bank_state,
  input  logic        sol_taken,
  input  logic        sol_overflow,
  input  logic        drop_pulse
);

  localparam int ROUNDS = (20 + ANALYZERS - 1) / ANALYZERS;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h000C;
  localparam logic [15:0] ADDR_REGIONS = 16'h0010;
  localparam logic [15:0] ADDR_OVERFLOWS = 16'h0014;
  localparam logic [15:0] ADDR_DROPPED = 16'h0018;

  // REQUEST SYNCHRONIZER
  logic req_synced;

  corby_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (req_level),
    .q  (req_synced)
  );

  // SERVICE
  // One service per rising request level. A core reset keeps the acknowledge while the request
  // stays high, so an access served before the reset is not served again after it.
  logic serve;

  assign serve = req_synced && !ack_level && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= ack_level && req_synced;
    end else if (!req_synced) begin
      ack_level <= 1'b0;
    end else if (serve) begin
      ack_level <= 1'b1;
    end
  end

  // BIST START
  // The start is decided in the service cycle, against a region opened by a record accepted in
  // that same cycle, and leaves as a registered pulse. Capture gates fail_ready with the pulse,
  // so a combinational start would close a loop through first_accept.
  logic start_request;
  logic start_accepted;
  logic bist_error;

  assign start_request = serve && req_we && (req_addr == ADDR_CONTROL) && req_wdata[0];
  assign start_accepted = start_request && bist_idle && !first_accept && !bist_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start <= 1'b0;
      bist_error <= 1'b0;
    end else begin
      bist_start <= start_accepted;
      if (start_accepted) begin
        bist_error <= 1'b0;
      end else if (start_request) begin
        bist_error <= 1'b1;
      end
    end
  end

  // COUNTERS
  // Events are registered first so that each 32-bit increment starts from a local flop.
  logic        region_event;
  logic        overflow_event;
  logic        drop_event;
  logic [31:0] regions;
  logic [31:0] overflows;
  logic [31:0] dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_event <= 1'b0;
      overflow_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      region_event <= sol_taken;
      overflow_event <= sol_taken && sol_overflow;
      drop_event <= drop_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      regions <= 32'd0;
      overflows <= 32'd0;
      dropped <= 32'd0;
    end else begin
      if (region_event) begin
        regions <= regions + 32'd1;
      end
      if (overflow_event) begin
        overflows <= overflows + 32'd1;
      end
      if (drop_event) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (req_addr)
      ADDR_ID:        read_value = {20'd0, 4'(ROUNDS), 8'(ANALYZERS)};
      ADDR_STATUS:    read_value = {16'd0, bank_state, 3'd0, ana_busy, cap_open, bist_error, bist_done, bist_busy};
      ADDR_BIST_FAIL: read_value = {16'd0, bist_fail};
      ADDR_REGIONS:   read_value = regions;
      ADDR_OVERFLOWS: read_value = overflows;
      ADDR_DROPPED:   read_value = dropped;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      rdata <= req_we ? 32'd0 : read_value;
    end
  end

endmodule
