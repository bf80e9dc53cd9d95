// Memory collar holding one macro with its BIST input muxes, read capture flop and comparator.
module corby_mem_collar #(
  parameter int KIND = 0  // 0 map 256x64, 1 adr 256x32, 2 scl 64x28, 3 rf 64x64
) (
  input  logic        clk,

  // FUNCTION PORT
  input  logic        func_wen,
  input  logic [7:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_ren,
  input  logic [7:0]  func_raddr,
  output logic [63:0] rdata_q,

  // BIST PORT
  input  logic        bist_mode,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = (KIND == 1) ? 32 : (KIND == 2) ? 28 : 64;
  localparam bit SHORT = (KIND >= 2);  // 64 words

  // BIST ADDRESS RANGE
  logic bist_in_range;
  logic bist_write;
  logic bist_read;

  assign bist_in_range = SHORT ? (bist_addr[7:6] == 2'b00) : 1'b1;
  assign bist_write = bist_we & bist_in_range;
  assign bist_read = bist_re & bist_in_range;

  // MACRO AND INPUT MUXES
  logic [WIDTH-1:0] macro_rdata;
  logic [WIDTH-1:0] bist_word;

  assign bist_word = {WIDTH{bist_data}};

  if (KIND == 3) begin : g_rf
    logic        macro_wen;
    logic [5:0]  macro_waddr;
    logic [63:0] macro_wdata;
    logic        macro_ren;
    logic [5:0]  macro_raddr;

    assign macro_wen = bist_mode ? bist_write : func_wen;
    assign macro_waddr = bist_mode ? bist_addr[5:0] : func_waddr[5:0];
    assign macro_wdata = bist_mode ? bist_word : func_wdata;
    assign macro_ren = bist_mode ? bist_read : func_ren;
    assign macro_raddr = bist_mode ? bist_addr[5:0] : func_raddr[5:0];

    corby_rf_64x64 u_rf (
      .clk  (clk),
      .wen  (macro_wen),
      .waddr(macro_waddr),
      .wdata(macro_wdata),
      .ren  (macro_ren),
      .raddr(macro_raddr),
      .rdata(macro_rdata)
    );
  end else begin : g_sram
    localparam int ABITS = SHORT ? 6 : 8;

    logic             select_bist;
    logic             select_write;
    logic             select_read;
    logic             macro_ce;
    logic             macro_we;
    logic [ABITS-1:0] macro_addr;
    logic [WIDTH-1:0] macro_wdata;

    // The read address feeds the analysis pipeline, so it meets one AND-OR level here and not
    // the write-or-read mux followed by the BIST mux.
    assign select_bist = bist_mode;
    assign select_write = ~bist_mode & func_wen;
    assign select_read = ~bist_mode & ~func_wen;

    assign macro_ce = bist_mode ? (bist_write | bist_read) : (func_wen | func_ren);
    assign macro_we = bist_mode ? bist_write : func_wen;
    assign macro_addr = ({ABITS{select_bist}} & bist_addr[ABITS-1:0])
                      | ({ABITS{select_write}} & func_waddr[ABITS-1:0])
                      | ({ABITS{select_read}} & func_raddr[ABITS-1:0]);
    assign macro_wdata = bist_mode ? bist_word : func_wdata[WIDTH-1:0];

    if (KIND == 0) begin : g_map
      corby_sram_256x64 u_sram (
        .clk  (clk),
        .ce   (macro_ce),
        .we   (macro_we),
        .addr (macro_addr),
        .wdata(macro_wdata),
        .rdata(macro_rdata)
      );
    end else if (KIND == 1) begin : g_adr
      corby_sram_256x32 u_sram (
        .clk  (clk),
        .ce   (macro_ce),
        .we   (macro_we),
        .addr (macro_addr),
        .wdata(macro_wdata),
        .rdata(macro_rdata)
      );
    end else begin : g_scl
      corby_sram_64x28 u_sram (
        .clk  (clk),
        .ce   (macro_ce),
        .we   (macro_we),
        .addr (macro_addr),
        .wdata(macro_wdata),
        .rdata(macro_rdata)
      );
    end
  end

  // READ CAPTURE
  // Nothing may sit between the macro output and this flop, which serves function and BIST alike.
  logic [WIDTH-1:0] captured;

  always_ff @(posedge clk) begin
    captured <= macro_rdata;
  end

  assign rdata_q = 64'(captured);

  // COMPARATOR
  // The 64-word macros skip the upper addresses, so their compares are masked with the range
  // of the read, delayed to line up with the capture flop.
  logic range_captured;
  logic mismatch;

  if (SHORT) begin : g_range
    logic range_read;

    always_ff @(posedge clk) begin
      range_read <= bist_in_range;
      range_captured <= range_read;
    end
  end else begin : g_full_range
    assign range_captured = 1'b1;
  end

  assign mismatch = |(captured ^ {WIDTH{bist_expect}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && range_captured && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
