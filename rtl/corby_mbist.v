// March C- controller shared by the sixteen memory collars.
module corby_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       bist_mode,
  output logic       bist_we,
  output logic       bist_re,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  // CLOCK GATE
  // The sequence and operation registers run only from a start to the last compare.
  logic gclk;
  logic clock_enable;

  assign clock_enable = rst || start || busy;

  corby_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // MARCH STATE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  logic       running;
  logic [2:0] element;
  logic       write_half;  // second operation of a read-write pair
  logic [7:0] address;

  logic paired;
  logic downward;
  logic last_address;
  logic last_operation;
  logic element_end;

  assign paired = (element != 3'd0) && (element != 3'd5);
  assign downward = (element == 3'd3) || (element == 3'd4);
  assign last_address = downward ? (address == 8'd0) : (address == 8'd255);
  assign last_operation = paired ? write_half : 1'b1;
  assign element_end = last_address && last_operation;

  always_ff @(posedge gclk) begin
    if (rst) begin
      running <= 1'b0;
      element <= 3'd0;
      write_half <= 1'b0;
      address <= 8'd0;
    end else if (start && !bist_mode) begin
      running <= 1'b1;
      element <= 3'd0;
      write_half <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      write_half <= paired && !write_half;
      if (element_end) begin
        running <= (element != 3'd5);
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else if (last_operation) begin
        address <= downward ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // OPERATION DECODE
  logic next_we;
  logic next_re;
  logic next_data;
  logic next_expect;

  assign next_we = running && (element == 3'd0 || (paired && write_half));
  assign next_re = running && !next_we;
  assign next_data = (element == 3'd1) || (element == 3'd3);
  assign next_expect = (element == 3'd2) || (element == 3'd4);

  // OPERATION REGISTERS
  // The collars sit across the die, so every BIST output leaves from a flop.
  always_ff @(posedge gclk) begin
    if (rst) begin
      bist_we <= 1'b0;
      bist_re <= 1'b0;
    end else begin
      bist_we <= next_we;
      bist_re <= next_re;
    end
  end

  logic read_expect;

  always_ff @(posedge gclk) begin
    bist_addr <= address;
    bist_data <= next_data;
    read_expect <= next_expect;
  end

  // COMPARE ALIGNMENT
  // A read issued in cycle t is in the capture flop in cycle t+2
  logic read_pending;
  logic expect_pending;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      read_pending <= bist_re;
      bist_check <= read_pending;
    end
  end

  always_ff @(posedge gclk) begin
    expect_pending <= read_expect;
    bist_expect <= expect_pending;
  end

  // BUSY AND DONE
  // The collar select is the one busy register, so synthesis cannot join two copies and the
  // mode constraints find it by name.
  logic pipe_empty;

  assign pipe_empty = !running && !bist_we && !bist_re && !read_pending;
  assign busy = bist_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_mode <= 1'b0;
      done <= 1'b0;
    end else if (start && !bist_mode) begin
      bist_mode <= 1'b1;
      done <= 1'b0;
    end else if (bist_mode && pipe_empty && bist_check) begin
      bist_mode <= 1'b0;
      done <= 1'b1;
    end
  end

  // Core reset and every start clear the collars' fail flags
  always_ff @(posedge clk) begin
    bist_clear <= rst || (start && !bist_mode);
  end

endmodule
