// Bank select and stage A registers that hand every analysis record to both analyzer legs.
module corby_broadcast (
  input  logic         clk,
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

  // BANK SELECT
  logic [63:0] bank_map;
  logic [31:0] bank_adr;
  logic [79:0] body;

  assign bank_map = map_q[64*bank_select +: 64];
  assign bank_adr = adr_q[32*bank_select +: 32];

  // adr word {must_repair, group, row} becomes {mr, row, group}
  assign body = rec_from_ram ? {bank_adr[15], bank_adr[10:0], bank_adr[14:11], bank_map} : rec_payload;

  // STAGE A
  // The two legs get equal copies on purpose. Each drives half of the analyzers, so synthesis must keep both.
  logic        leg0_valid;
  logic        leg1_valid;
  logic [82:0] leg0_body;
  logic [82:0] leg1_body;

  always_ff @(posedge clk) begin
    leg0_valid <= rec_valid;
    leg1_valid <= rec_valid;
    leg0_body <= {rec_kind, body};
    leg1_body <= {rec_kind, body};
  end

  assign rec_leg0 = {leg0_valid, leg0_body};
  assign rec_leg1 = {leg1_valid, leg1_body};

  // ASSERTIONS
  // Read requested in cycle 1, capture flop and record control in cycle 3, stage A from cycle 4.
  logic ram_record;

  assign ram_record = rec_valid && rec_from_ram;

  ram_read_meets_record: assert property (@(posedge clk)
    $past(seq_map_ren, 2) |-> ram_record);

  ram_record_was_read: assert property (@(posedge clk)
    ram_record |-> $past(seq_map_ren, 2));

  ram_record_is_main: assert property (@(posedge clk)
    ram_record |-> ((rec_kind == KIND_MAIN) && (bank_adr[31:16] == 16'd0)));

  stage_a_holds_main: assert property (@(posedge clk)
    $past(ram_record) |-> (rec_leg0[83] && (rec_leg0[82:80] == KIND_MAIN) && (rec_leg0 == rec_leg1)));

endmodule
