// March BIST engine

// The engine runs March C- over addresses 0 to DEPTH-1, one operation a
// cycle, or a single ascending write of zero when started with test low.
// March C- ends with zero in every good cell, so a test run also leaves the
// memory cleared.
//
// Hook-up for each memory on the engine:
//   ce = read | write, we = write, addr = address,
//   wdata = {WIDTH{data}}
//   fail <= fail | (compare & (rdata != {WIDTH{expected}}))
// compare and expected are delayed one cycle from read and data, so they
// line up with a macro that returns data the cycle after the read. Clear the
// fail flag with start and sample it in the cycle after finish.
//
// A shallower memory can share the engine. Gate its read and write with the
// address bits above its own being zero (address[7:6] == 0 for a 64-word
// memory on an 8-bit engine), and gate its compare with that condition
// registered once, like compare itself. Every march element then visits its
// words in the same order as a full-depth run.
module mbist_engine #(
  parameter int ADDRESS_BITS = 8,
  parameter int DEPTH = 1 << ADDRESS_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    test,
  output logic                    busy,
  output logic [ADDRESS_BITS-1:0] address,
  output logic                    read,
  output logic                    write,
  output logic                    data,
  output logic                    compare,
  output logic                    expected,
  output logic                    finish
);

  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(DEPTH - 1);

  // March C- elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ZERO = 3'd1;
  localparam logic [2:0] UP_READ_ONE = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] FINAL_READ = 3'd5;

  logic [2:0] element;
  logic       second;
  logic       testing;

  logic       pair;
  logic       down;
  logic       step;
  logic       element_end;
  logic       run_end;
  logic [2:0] next_element;

  // Decode the current operation
  assign pair = (element == UP_READ_ZERO) | (element == UP_READ_ONE) | (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign down = (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign read = busy & ((pair & ~second) | (element == FINAL_READ));
  assign write = busy & ((pair & second) | (element == WRITE_ZERO));
  assign data = pair & (second ^ ((element == UP_READ_ONE) | (element == DOWN_READ_ONE)));

  // Find the end of an address, an element and the run
  assign step = busy & (~pair | second);
  assign element_end = step & (down ? (address == '0) : (address == LAST_ADDRESS));
  assign run_end = element_end & ((element == FINAL_READ) | ((element == WRITE_ZERO) & ~testing));
  assign next_element = element + 3'd1;

  // Sequence the march
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      testing <= 1'b0;
      element <= WRITE_ZERO;
      second <= 1'b0;
      address <= '0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        testing <= test;
        element <= WRITE_ZERO;
        second <= 1'b0;
        address <= '0;
      end
    end else begin
      if (pair) begin
        second <= ~second;
      end
      if (run_end) begin
        busy <= 1'b0;
      end else if (element_end) begin
        element <= next_element;
        if ((next_element == DOWN_READ_ZERO) | (next_element == DOWN_READ_ONE)) begin
          address <= LAST_ADDRESS;
        end else begin
          address <= '0;
        end
      end else if (step) begin
        if (down) begin
          address <= address - ADDRESS_BITS'(1);
        end else begin
          address <= address + ADDRESS_BITS'(1);
        end
      end
    end
  end

  // Align the compare with the read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      expected <= 1'b0;
      finish <= 1'b0;
    end else begin
      compare <= read;
      expected <= data;
      finish <= run_end;
    end
  end

endmodule
