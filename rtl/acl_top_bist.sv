// Top SRAM clear and BIST
module acl_top_bist (
  input  logic         clk,
  input  logic         rst_n,

  // BIST controller
  input  logic         bist_start,
  output logic         bist_done,
  output logic [2:0]   bist_fail,
  output logic         busy,

  // Engine side of the SRAM ports
  output logic         active,
  output logic [7:0]   address,
  output logic         data,
  output logic         action_ce,
  output logic         action_we,
  input  logic [127:0] action_low_rdata,
  input  logic [127:0] action_high_rdata,
  output logic         reorder_wen,
  output logic         reorder_ren,
  input  logic [63:0]  reorder_rdata
);

  logic start_level;
  logic start_previous;
  logic start_rise;
  logic clear_request;
  logic test_request;
  logic test_running;
  logic engine_start;
  logic read;
  logic write;
  logic compare;
  logic expected;
  logic finish;
  logic reorder_word;
  logic reorder_compare;

  // Register the start level and find its rise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_level <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_level <= bist_start;
      start_previous <= start_level;
    end
  end

  assign start_rise = start_level & ~start_previous;

  // Queue a clear after reset and a test on each rise
  assign engine_start = ~active & (clear_request | test_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b1;
      test_request <= 1'b0;
      test_running <= 1'b0;
    end else begin
      if (engine_start) begin
        clear_request <= 1'b0;
        test_running <= test_request;
      end
      if (start_rise) begin
        test_request <= 1'b1;
      end else if (engine_start) begin
        test_request <= 1'b0;
      end
    end
  end

  mbist_engine #(
    .ADDRESS_BITS(8),
    .DEPTH(256)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(engine_start),
    .test(test_request),
    .busy(active),
    .address(address),
    .read(read),
    .write(write),
    .data(data),
    .compare(compare),
    .expected(expected),
    .finish(finish)
  );

  // Run the 64-word register file on the low quarter of the addresses
  assign reorder_word = address[7:6] == 2'd0;
  assign action_ce = read | write;
  assign action_we = write;
  assign reorder_wen = write & reorder_word;
  assign reorder_ren = read & reorder_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_compare <= 1'b0;
    end else begin
      reorder_compare <= reorder_ren;
    end
  end

  // Report done and fails
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else if (start_rise) begin
      bist_done <= 1'b0;
    end else if (finish && test_running) begin
      bist_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (engine_start && test_request) begin
      bist_fail <= '0;
    end else begin
      if (compare) begin
        bist_fail[0] <= bist_fail[0] | (action_low_rdata != {128{expected}});
        bist_fail[1] <= bist_fail[1] | (action_high_rdata != {128{expected}});
      end
      if (reorder_compare) begin
        bist_fail[2] <= bist_fail[2] | (reorder_rdata != {64{expected}});
      end
    end
  end

  assign busy = active | clear_request | test_request;

endmodule
