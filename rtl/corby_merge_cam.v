// Address CAM of the filling bank, whose lookup gives hit and slot two cycles after the key.
module corby_merge_cam (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [14:0] lookup_key,     // {group, row}
  output logic        hit,
  output logic [7:0]  hit_slot,
  input  logic        write,
  input  logic [7:0]  write_slot,
  input  logic [14:0] write_key
);

  // ENTRIES
  // Each entry has its own clock gate, so the shared write bus needs no enable mux and
  // idle entries do not toggle. A clear opens every gate and zeroes the valid bits.
  logic [14:0]  entry_key [256];
  logic [255:0] entry_valid;
  logic         wipe;

  assign wipe = clear | rst;

  for (genvar i = 0; i < 256; i++) begin : g_entry
    logic        enable;
    logic        gclk;
    logic        valid;
    logic [14:0] key;

    assign enable = wipe | (write & (write_slot == 8'(i)));

    corby_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      valid <= !wipe;
      key <= write_key;
    end

    assign entry_valid[i] = valid;
    assign entry_key[i] = key;
  end

  // COMPARE
  // A write is seen by the lookup in the next cycle.
  logic [255:0] match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      match[i] <= entry_valid[i] & (entry_key[i] == lookup_key);
    end
  end

  // HIT ENCODE
  // Keys are unique in the CAM, so the slot is a plain OR of the matching indices.
  logic       any_match;
  logic [7:0] match_slot;

  always_comb begin
    any_match = |match;
    match_slot = '0;
    for (int i = 0; i < 256; i++) begin
      match_slot = match_slot | ({8{match[i]}} & 8'(i));
    end
  end

  always_ff @(posedge clk) begin
    hit <= any_match;
    hit_slot <= match_slot;
  end

endmodule
