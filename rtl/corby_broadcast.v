// Bank select, word map encoding and stage A registers that hand every analysis record to both analyzer legs.
module corby_broadcast (
  input  logic         clk,
  input  logic         rst,          // assertions only
  input  logic [1:0]   bank_select,
  input  logic [255:0] map_q,        // bank b at 64b
  input  logic [127:0] adr_q,        // bank b at 32b
  input  logic         rec_valid,
  input  logic [2:0]   rec_kind,
  input  logic [79:0]  rec_payload,
  input  logic         rec_from_ram,
  input  logic         seq_map_ren,  // assertions only
  output logic [83:0]  rec_leg0,
  output logic [83:0]  rec_leg1
);

  localparam logic [2:0] KIND_MAIN = 3'd2;
  localparam logic [2:0] KIND_FCOL = 3'd4;

  // BANK SELECT
  logic [63:0] bank_map;
  logic [31:0] bank_adr;
  logic [79:0] body;

  assign bank_map = map_q[64*bank_select +: 64];
  assign bank_adr = adr_q[32*bank_select +: 32];

  // adr word {must_repair, group, row} becomes {mr, row, group}
  assign body = rec_from_ram ? {bank_adr[15], bank_adr[10:0], bank_adr[14:11], bank_map} : rec_payload;

  // WORD ENCODING
  // MAIN and FCOL maps leave as the positions of their first three failing bits (map[17:0]) with a presence
  // mask (map[20:18]). Every analyzer would otherwise need its own 64-bit compare. This is exact because a word
  // with four or more failing bits always carries the must-repair flag, and then its bits are never used.
  // The tree is in heap order with leaves 64 to 127, each node holding its first three set bits and a
  // thermometer count of them.
  logic [2:0] node_count [1:127];
  logic [5:0] node_pos   [1:127][3];

  always_comb begin
    for (int leaf = 0; leaf < 64; leaf++) begin
      node_count[64 + leaf] = {2'b00, body[leaf]};
      for (int e = 0; e < 3; e++) begin
        node_pos[64 + leaf][e] = 6'(leaf);
      end
    end
    for (int n = 63; n >= 1; n--) begin
      logic [2:0] low;
      logic [2:0] high;
      low = node_count[2*n];
      high = node_count[2*n + 1];
      node_count[n][0] = low[0] | high[0];
      node_count[n][1] = low[1] | high[1] | (low[0] & high[0]);
      node_count[n][2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
      node_pos[n][0] = low[0] ? node_pos[2*n][0] : node_pos[2*n + 1][0];
      node_pos[n][1] = low[1] ? node_pos[2*n][1] : low[0] ? node_pos[2*n + 1][0] : node_pos[2*n + 1][1];
      node_pos[n][2] = low[2] ? node_pos[2*n][2] : low[1] ? node_pos[2*n + 1][0] : low[0] ? node_pos[2*n + 1][1] : node_pos[2*n + 1][2];
    end
  end

  logic        encode;
  logic [32:0] stage_map;

  assign encode = (rec_kind == KIND_MAIN) || (rec_kind == KIND_FCOL);
  assign stage_map = encode ? {12'd0, node_count[1], node_pos[1][2], node_pos[1][1], node_pos[1][0]} : body[32:0];

  // STAGE A
  // The two legs get equal copies on purpose. Each drives half of the analyzers, so synthesis must keep both.
  // Map bits 63:33 are zero in every record that leaves here.
  logic        leg0_valid;
  logic        leg1_valid;
  logic [51:0] leg0_body;
  logic [51:0] leg1_body;

  always_ff @(posedge clk) begin
    leg0_valid <= rec_valid;
    leg1_valid <= rec_valid;
    leg0_body <= {rec_kind, body[79:64], stage_map};
    leg1_body <= {rec_kind, body[79:64], stage_map};
  end

  assign rec_leg0 = {leg0_valid, leg0_body[51:33], 31'd0, leg0_body[32:0]};
  assign rec_leg1 = {leg1_valid, leg1_body[51:33], 31'd0, leg1_body[32:0]};

  // ASSERTIONS
  // Read requested in cycle 1, capture flop and record control in cycle 3, stage A from cycle 4.
  logic ram_record;

  assign ram_record = rec_valid && rec_from_ram;

  // A core reset in the two cycles after a read clears its record, so such a read is not checked.
  ram_read_meets_record: assert property (@(posedge clk)
    ($past(seq_map_ren, 2) && !$past(rst, 2) && !$past(rst, 1)) |-> ram_record);

  ram_record_was_read: assert property (@(posedge clk)
    ram_record |-> $past(seq_map_ren, 2));

  ram_record_is_main: assert property (@(posedge clk)
    ram_record |-> ((rec_kind == KIND_MAIN) && (bank_adr[31:16] == 16'd0)));

  must_repair_flag: assert property (@(posedge clk)
    ram_record |-> (bank_adr[15] == ($countones(bank_map) > 3)));

  fcol_one_hot: assert property (@(posedge clk)
    (rec_valid && (rec_kind == KIND_FCOL)) |-> ($countones(rec_payload[63:0]) == 1));

  stage_a_holds_main: assert property (@(posedge clk)
    $past(ram_record) |-> (rec_leg0[83] && (rec_leg0[82:80] == KIND_MAIN) && (rec_leg0 == rec_leg1)));

endmodule
