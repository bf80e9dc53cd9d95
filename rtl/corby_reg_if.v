// Register port front end on reg_clk, holding each request while the core serves it.
module corby_reg_if (
  input  logic        clk,
  input  logic        rst,

  // TESTER SIDE
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic        req_level,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,   // core_clk
  input  logic [31:0] core_rdata   // stable while ack_level is high
);

  // ACK SYNCHRONIZER
  logic ack_synced;

  corby_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .d  (ack_level),
    .q  (ack_synced)
  );

  // REARM AFTER RESET
  // A request still high from before a reset is never forwarded, because the core may already
  // have served it. The tester must drop reg_req once, during or after the reset.
  logic reset_seen;
  logic armed;

  always_ff @(posedge clk) begin
    reset_seen <= rst;
  end

  always_ff @(posedge clk) begin
    if (!reg_req) begin
      armed <= 1'b1;
    end else if (rst && !reset_seen) begin
      armed <= 1'b0;
    end
  end

  // HANDSHAKE
  logic loaded;     // core read data copied
  logic ack_held;
  logic idle;

  assign idle = !req_level && !loaded && !ack_held && !ack_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_level <= 1'b0;
      loaded <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      if (idle && reg_req && armed) begin
        req_level <= 1'b1;
      end else if (ack_held && !reg_req) begin
        req_level <= 1'b0;
      end

      if (req_level && ack_synced && !loaded) begin
        loaded <= 1'b1;
      end else if (!req_level && !ack_synced) begin
        loaded <= 1'b0;
      end

      if (req_level && loaded) begin
        ack_held <= 1'b1;
      end else if (!req_level && !ack_synced) begin
        ack_held <= 1'b0;
      end
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (idle && reg_req && armed) begin
      req_we <= reg_we;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (req_level && ack_synced && !loaded) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = ack_held && !rst;

endmodule
