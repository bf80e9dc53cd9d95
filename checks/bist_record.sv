`timescale 1ns/1ps

// WRITE-SIDE FAULTS
// corby_fault_pkg only alters read data, so faults that act when a cell is written are held here.
package bist_record_pkg;

  typedef enum int {
    NO_FAULT,
    READ_STUCK,   // read data bit stuck, planted through corby_fault_pkg
    WRITE_STUCK,  // every write leaves the cell at one value
    TRANSITION,   // the cell cannot be written from !value to value
    COUPLING      // a transition of the aggressor cell forces the victim cell to value
  } kind_t;

  string path = "";
  kind_t kind = NO_FAULT;
  int    address = 0;
  int    bit_index = 0;
  bit    value = 1'b0;
  int    aggressor_address = 0;
  int    aggressor_bit = 0;
  bit    aggressor_rise = 1'b1;

  function automatic void clear();
    path = "";
    kind = NO_FAULT;
  endfunction

endpackage

// Write-side fault of one macro, bound into every macro model.
module bist_fault_hook #(
  parameter int KIND = 0  // 0 map 256x64, 1 adr 256x32, 2 scl 64x28, 3 rf 64x64
) (
  input logic        clk,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] data
);
  import bist_record_pkg::*;

  string path;

  initial path = $sformatf("%m");

  // MEMORY ACCESS
  if (KIND == 0) begin : g_memory
    function automatic logic [63:0] peek(int word);
      return fakeram_256x64.mem[word];
    endfunction
    task automatic poke(int word, int bit_index, bit value);
      fakeram_256x64.mem[word][bit_index] = value;
    endtask
  end else if (KIND == 1) begin : g_memory
    function automatic logic [63:0] peek(int word);
      return 64'(fakeram7_256x32.mem[word]);
    endfunction
    task automatic poke(int word, int bit_index, bit value);
      fakeram7_256x32.mem[word][bit_index] = value;
    endtask
  end else if (KIND == 2) begin : g_memory
    function automatic logic [63:0] peek(int word);
      return 64'(fakeram7_64x28.mem[word]);
    endfunction
    task automatic poke(int word, int bit_index, bit value);
      fakeram7_64x28.mem[word][bit_index] = value;
    endtask
  end else begin : g_memory
    function automatic logic [63:0] peek(int word);
      return fakeregfile_64x64.mem[word];
    endfunction
    task automatic poke(int word, int bit_index, bit value);
      fakeregfile_64x64.mem[word][bit_index] = value;
    endtask
  end

  // WRITE TRACE
  // The pins are sampled at the falling edge before a write and the fault acts at the falling
  // edge after it, once the model's own write has landed. Sampling at the rising edge would race
  // the zero-delay flops of the netlist.
  logic        pending = 1'b0;
  int          pending_address;
  logic [63:0] pending_data;
  logic [63:0] pending_before;

  always @(negedge clk) begin
    if (pending && kind > READ_STUCK && corby_fault_pkg::path_matches(path, bist_record_pkg::path)) begin
      case (kind)
        WRITE_STUCK: begin
          if (pending_address == bist_record_pkg::address)
            g_memory.poke(bist_record_pkg::address, bist_record_pkg::bit_index, bist_record_pkg::value);
        end
        TRANSITION: begin
          if (pending_address == bist_record_pkg::address
              && pending_before[bist_record_pkg::bit_index] === !bist_record_pkg::value
              && pending_data[bist_record_pkg::bit_index] === bist_record_pkg::value)
            g_memory.poke(bist_record_pkg::address, bist_record_pkg::bit_index, !bist_record_pkg::value);
        end
        COUPLING: begin
          if (pending_address == aggressor_address
              && pending_before[aggressor_bit] === !aggressor_rise
              && pending_data[aggressor_bit] === aggressor_rise)
            g_memory.poke(bist_record_pkg::address, bist_record_pkg::bit_index, bist_record_pkg::value);
        end
        default: ;
      endcase
    end

    pending = (write === 1'b1);
    if (pending) begin
      pending_address = int'(address);
      pending_data = data;
      pending_before = g_memory.peek(pending_address);
    end
  end

endmodule

bind fakeram_256x64 bist_fault_hook #(.KIND(0)) u_bist_fault (
  .clk(clk), .write(ce_in & we_in), .address(addr_in), .data(wd_in));
bind fakeram7_256x32 bist_fault_hook #(.KIND(1)) u_bist_fault (
  .clk(clk), .write(ce_in & we_in), .address(addr_in), .data(64'(wd_in)));
bind fakeram7_64x28 bist_fault_hook #(.KIND(2)) u_bist_fault (
  .clk(clk), .write(ce_in & we_in), .address(8'(addr_in)), .data(64'(wd_in)));
bind fakeregfile_64x64 bist_fault_hook #(.KIND(3)) u_bist_fault (
  .clk(wclk), .write(wen_in), .address(8'(waddr_in)), .data(wdata_in));

module bist_record_tb;
  import bist_record_pkg::*;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h000C;

  localparam int  LIMIT = 3000;        // core cycles from the start write to the status read showing done
  localparam int  POLLS = 200;
  localparam int  ABORT_AFTER = 1000;  // core cycles from the start write to the core reset
  localparam real REG_PERIOD = 5.0;
  localparam real RESET_TIME = 200.0;
  localparam string LOG_TAG = "BENCH";  // prefix of the log lines

  // CLOCKS AND PINS
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         fail_ready;
  wire         sol_valid;
  wire  [79:0] sol_data;
  wire  [11:0] scan_out;

  corby_ra dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .fail_valid (1'b0),
    .fail_ready (fail_ready),
    .fail_data  (96'b0),
    .sol_valid  (sol_valid),
    .sol_ready  (1'b1),
    .sol_data   (sol_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (12'b0),
    .scan_out   (scan_out),
    .test_mode  (1'b0)
  );

  `include "core_clock.svh"

  // The register clock starts off the core grid so that the two clocks never share an edge.
  initial begin
    #0.37;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  // REGISTER PORT
  longint request_cycle;
  longint ack_cycle;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = core_cycle;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > 1000) begin
        $display("ABORT no reg_ack for the access to %04h", address);
        $error("register port stuck");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    ack_cycle = core_cycle;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > 1000) begin
        $display("ABORT reg_ack stays high after the access to %04h", address);
        $error("register port stuck");
        $finish;
      end
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  // RUN TABLE
  typedef struct {
    string name;
    string macro;              // path tokens of the macro instance
    int    flag;               // BIST_FAIL bit of the macro, -1 without a fault
    string port;
    kind_t kind;
    int    address;
    int    bit_index;
    bit    value;
    int    aggressor_address;
    int    aggressor_bit;
    bit    aggressor_rise;
  } run_t;

  run_t runs[$];

  function automatic run_t fault_run(string name, string macro, int flag, string port, kind_t kind,
                                     int address, int bit_index, bit value);
    run_t run;
    run.name = name;
    run.macro = macro;
    run.flag = flag;
    run.port = port;
    run.kind = kind;
    run.address = address;
    run.bit_index = bit_index;
    run.value = value;
    run.aggressor_address = 0;
    run.aggressor_bit = 0;
    run.aggressor_rise = 1'b1;
    return run;
  endfunction

  function automatic run_t coupling_run(string name, string macro, int flag, string port,
                                        int aggressor_address, int aggressor_bit, bit aggressor_rise,
                                        int address, int bit_index, bit value);
    run_t run;
    run = fault_run(name, macro, flag, port, COUPLING, address, bit_index, value);
    run.aggressor_address = aggressor_address;
    run.aggressor_bit = aggressor_bit;
    run.aggressor_rise = aggressor_rise;
    return run;
  endfunction

  // One fault a macro, and both ports of every register file. Addresses 0 and the last word of
  // each size, both march directions of coupling, and every fault kind appear at least once.
  initial begin
    runs.push_back(fault_run("clean", "-", -1, "-", NO_FAULT, 0, 0, 1'b0));
    runs.push_back(fault_run("map0_sa0", "u_bank0*u_map", 0, "read", READ_STUCK, 0, 0, 1'b0));
    runs.push_back(fault_run("map1_sa1", "u_bank1*u_map", 1, "read", READ_STUCK, 255, 63, 1'b1));
    runs.push_back(coupling_run("map2_cf", "u_bank2*u_map", 2, "write", 17, 4, 1'b1, 200, 4, 1'b1));
    runs.push_back(fault_run("map3_tf", "u_bank3*u_map", 3, "write", TRANSITION, 128, 31, 1'b1));
    runs.push_back(fault_run("adr0_sa1", "u_bank0*u_adr", 4, "read", READ_STUCK, 3, 31, 1'b1));
    runs.push_back(fault_run("adr1_sa0", "u_bank1*u_adr", 5, "read", READ_STUCK, 100, 16, 1'b0));
    runs.push_back(coupling_run("adr2_cf", "u_bank2*u_adr", 6, "write", 250, 0, 1'b0, 5, 31, 1'b0));
    runs.push_back(fault_run("adr3_tf", "u_bank3*u_adr", 7, "write", TRANSITION, 64, 7, 1'b0));
    runs.push_back(fault_run("scl0_sa0", "u_bank0*u_scl", 8, "read", READ_STUCK, 0, 27, 1'b0));
    runs.push_back(fault_run("scl1_sa1", "u_bank1*u_scl", 9, "read", READ_STUCK, 63, 0, 1'b1));
    runs.push_back(coupling_run("scl2_cf", "u_bank2*u_scl", 10, "write", 1, 13, 1'b1, 0, 14, 1'b1));
    runs.push_back(fault_run("scl3_tf", "u_bank3*u_scl", 11, "write", TRANSITION, 40, 20, 1'b1));
    runs.push_back(fault_run("rf0_read_sa1", "u_bank0*u_rf", 12, "read", READ_STUCK, 63, 63, 1'b1));
    runs.push_back(fault_run("rf0_write_sa0", "u_bank0*u_rf", 12, "write", WRITE_STUCK, 10, 9, 1'b0));
    runs.push_back(fault_run("rf1_read_sa0", "u_bank1*u_rf", 13, "read", READ_STUCK, 0, 0, 1'b0));
    runs.push_back(fault_run("rf1_write_tf", "u_bank1*u_rf", 13, "write", TRANSITION, 47, 32, 1'b1));
    runs.push_back(fault_run("rf2_read_sa0", "u_bank2*u_rf", 14, "read", READ_STUCK, 31, 40, 1'b0));
    runs.push_back(coupling_run("rf2_write_cf", "u_bank2*u_rf", 14, "write", 2, 1, 1'b1, 60, 1, 1'b1));
    runs.push_back(fault_run("rf3_read_sa1", "u_bank3*u_rf", 15, "read", READ_STUCK, 16, 9, 1'b1));
    runs.push_back(fault_run("rf3_write_sa1", "u_bank3*u_rf", 15, "write", WRITE_STUCK, 63, 63, 1'b1));
  end

  // FAULT PLANTING
  task automatic plant(input run_t run);
    corby_fault_pkg::clear_faults();
    bist_record_pkg::clear();
    if (run.kind == READ_STUCK) begin
      corby_fault_pkg::set_fault(0, run.macro, run.address, run.bit_index, run.value);
    end else if (run.kind != NO_FAULT) begin
      bist_record_pkg::path = run.macro;
      bist_record_pkg::kind = run.kind;
      bist_record_pkg::address = run.address;
      bist_record_pkg::bit_index = run.bit_index;
      bist_record_pkg::value = run.value;
      bist_record_pkg::aggressor_address = run.aggressor_address;
      bist_record_pkg::aggressor_bit = run.aggressor_bit;
      bist_record_pkg::aggressor_rise = run.aggressor_rise;
    end
  endtask

  function automatic string fault_text(run_t run);
    case (run.kind)
      NO_FAULT:    return "none";
      READ_STUCK:  return $sformatf("stuck-at-%0d", run.value);
      WRITE_STUCK: return $sformatf("stuck-at-%0d", run.value);
      TRANSITION:  return run.value ? "transition-up" : "transition-down";
      default:     return $sformatf("coupling-%s-to-%0d", run.aggressor_rise ? "up" : "down", run.value);
    endcase
  endfunction

  function automatic string cell_text(run_t run);
    if (run.kind == NO_FAULT) return "-";
    return $sformatf("%0d:%0d", run.address, run.bit_index);
  endfunction

  function automatic string aggressor_text(run_t run);
    if (run.kind != COUPLING) return "-";
    return $sformatf("%0d:%0d", run.aggressor_address, run.aggressor_bit);
  endfunction

  // ONE MARCH
  // Starts BIST, polls STATUS until done and reads BIST_FAIL. The cycle count runs from the start
  // write's request to the acknowledge of the status read that shows done.
  task automatic march(output logic [31:0] status, output logic [31:0] flags, output int cycles,
                       output bit finished);
    longint start_cycle;
    int polls;
    reg_write(ADDR_CONTROL, 32'h1);
    start_cycle = request_cycle;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < POLLS);
    finished = (status[1] === 1'b1);
    cycles = int'(ack_cycle - start_cycle);
    reg_read(ADDR_BIST_FAIL, flags);
  endtask

  // RESULT LINE
  string view = "rtl";
  string wrong_run = "";
  int passed = 0;
  int failed = 0;

  task automatic report(input run_t run, input logic [31:0] status, input logic [31:0] flags,
                        input logic [31:0] expected, input int cycles, input bit finished, input bit steps_ok,
                        input string extra);
    string result;
    if (run.flag >= 0 && expected !== 32'h0 && (flags & expected) !== expected)
      result = "MISS";
    else if (flags !== expected || !finished || status !== 32'h2 || cycles > LIMIT || !steps_ok)
      result = "FAIL";
    else
      result = "ok";
    if (result == "ok") passed++;
    else failed++;
    if (result != "ok")
      $display("CHECK %s: STATUS %08h (expected 00000002), BIST_FAIL %08h (expected %08h), %0d cycles (limit %0d)",
               run.name, status, flags, expected, cycles, LIMIT);
    $display("RUN %s view=%s macro=%s port=%s fault=%s cell=%s aggressor=%s bist_fail=%04h expected=%04h status=%02h done=%0d error=%0d cycles=%0d limit=%0d%s result=%s",
             run.name, view, run.macro, run.port, fault_text(run), cell_text(run), aggressor_text(run),
             flags[15:0], expected[15:0], status[7:0], status[1], status[2], cycles, LIMIT, extra, result);
  endtask

  function automatic logic [31:0] expected_flags(run_t run);
    logic [31:0] expected;
    expected = (run.flag >= 0) ? (32'h1 << run.flag) : 32'h0;
    if (run.name == wrong_run)
      expected = (run.flag >= 0) ? (32'h1 << ((run.flag + 1) % 16)) : 32'h1;
    return expected;
  endfunction

  // RUNS
  task automatic fault_runs();
    logic [31:0] status;
    logic [31:0] flags;
    int cycles;
    bit finished;
    foreach (runs[i]) begin
      plant(runs[i]);
      march(status, flags, cycles, finished);
      report(runs[i], status, flags, expected_flags(runs[i]), cycles, finished, 1'b1, "");
      if (!finished) core_reset_pulse(6);
    end
    plant(runs[0]);
  endtask

  // The fault in map RAM 0 is caught in the second element, well before the reset, and stays
  // planted for the restart.
  task automatic abort_run();
    run_t run;
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] before_status;
    logic [31:0] before_flags;
    logic [31:0] after_status;
    logic [31:0] after_flags;
    longint start_cycle;
    int cycles;
    bit finished;
    bit aborted_ok;

    run = fault_run("reset_restart", "u_bank0*u_map", 0, "read", READ_STUCK, 0, 5, 1'b1);
    plant(run);
    reg_write(ADDR_CONTROL, 32'h1);
    start_cycle = request_cycle;
    while (core_cycle < start_cycle + ABORT_AFTER - 200) @(negedge core_clk);
    reg_read(ADDR_STATUS, before_status);
    reg_read(ADDR_BIST_FAIL, before_flags);
    while (core_cycle < start_cycle + ABORT_AFTER) @(negedge core_clk);
    core_reset_pulse(6);
    reg_read(ADDR_STATUS, after_status);
    reg_read(ADDR_BIST_FAIL, after_flags);
    march(status, flags, cycles, finished);
    aborted_ok = (before_status[2:0] === 3'b001) && (before_flags === 32'h1)
              && (after_status === 32'h0) && (after_flags === 32'h0);
    if (!aborted_ok)
      $display("CHECK %s: before the reset STATUS %08h BIST_FAIL %08h (expected busy and 00000001), after it STATUS %08h BIST_FAIL %08h (expected 0)",
               run.name, before_status, before_flags, after_status, after_flags);
    report(run, status, flags, expected_flags(run), cycles, finished, aborted_ok,
           $sformatf(" reset_at=%0d before_reset=%04h after_reset=%04h", ABORT_AFTER, before_flags[15:0], after_flags[15:0]));
    plant(runs[0]);
  endtask

  // MAIN
  initial begin
    logic [31:0] id;
    void'($value$plusargs("view=%s", view));
    void'($value$plusargs("wrong_expect=%s", wrong_run));

    // Both resets are held long enough for the netlist, which starts from X, to settle.
    #(RESET_TIME);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    reg_read(ADDR_ID, id);
    $display("BENCH view %s, ID %08h, %0d runs", view, id, runs.size() + 1);

    fault_runs();
    abort_run();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("BIST record has failed runs");
    $finish;
  end

endmodule
