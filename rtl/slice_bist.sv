// Slice SRAM clear, BIST and port select
module slice_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        ready,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  // Lookup side
  input  logic        field_a_ce,
  input  logic        field_a_we,
  input  logic [7:0]  field_a_addr,
  input  logic [31:0] field_a_wdata,
  input  logic        field_b_ce,
  input  logic        field_b_we,
  input  logic [7:0]  field_b_addr,
  input  logic [31:0] field_b_wdata,
  input  logic        combine_ce,
  input  logic        combine_we,
  input  logic [7:0]  combine_addr,
  input  logic [31:0] combine_wdata,
  input  logic        combination_ce,
  input  logic        combination_we,
  input  logic [7:0]  combination_addr,
  input  logic [63:0] combination_wdata,

  // SRAM side
  output logic        field_a_ram_ce,
  output logic        field_a_ram_we,
  output logic [7:0]  field_a_ram_addr,
  output logic [31:0] field_a_ram_wdata,
  input  logic [31:0] field_a_ram_rdata,
  output logic        field_b_ram_ce,
  output logic        field_b_ram_we,
  output logic [7:0]  field_b_ram_addr,
  output logic [31:0] field_b_ram_wdata,
  input  logic [31:0] field_b_ram_rdata,
  output logic        combine_ram_ce,
  output logic        combine_ram_we,
  output logic [7:0]  combine_ram_addr,
  output logic [31:0] combine_ram_wdata,
  input  logic [31:0] combine_ram_rdata,
  output logic        combination_ram_ce,
  output logic        combination_ram_we,
  output logic [7:0]  combination_ram_addr,
  output logic [63:0] combination_ram_wdata,
  input  logic [63:0] combination_ram_rdata
);

  logic       start_level;
  logic       start_previous;
  logic       clear_request;
  logic       test_request;
  logic       test_running;

  logic       engine_start;
  logic       busy;
  logic [7:0] address;
  logic       read;
  logic       write;
  logic       data;
  logic       compare;
  logic       expected;
  logic       finish;
  logic       access;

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

  // Queue a clear after reset and a test on each rise
  assign engine_start = ~busy & (clear_request | test_request);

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
      if (start_level & ~start_previous) begin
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
    .busy(busy),
    .address(address),
    .read(read),
    .write(write),
    .data(data),
    .compare(compare),
    .expected(expected),
    .finish(finish)
  );

  // Report ready, done and fails
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      bist_done <= 1'b0;
    end else if (start_level & ~start_previous) begin
      ready <= 1'b0;
      bist_done <= 1'b0;
    end else if (finish & ~test_request) begin
      ready <= 1'b1;
      bist_done <= bist_done | test_running;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (engine_start & test_request) begin
      bist_fail <= '0;
    end else if (compare) begin
      bist_fail[0] <= bist_fail[0] | (field_a_ram_rdata != {32{expected}});
      bist_fail[1] <= bist_fail[1] | (field_b_ram_rdata != {32{expected}});
      bist_fail[2] <= bist_fail[2] | (combine_ram_rdata != {32{expected}});
      bist_fail[3] <= bist_fail[3] | (combination_ram_rdata != {64{expected}});
    end
  end

  // Give the engine the SRAM ports while it runs
  assign access = read | write;
  assign field_a_ram_ce = busy ? access : field_a_ce;
  assign field_a_ram_we = busy ? write : field_a_we;
  assign field_a_ram_addr = busy ? address : field_a_addr;
  assign field_a_ram_wdata = busy ? {32{data}} : field_a_wdata;
  assign field_b_ram_ce = busy ? access : field_b_ce;
  assign field_b_ram_we = busy ? write : field_b_we;
  assign field_b_ram_addr = busy ? address : field_b_addr;
  assign field_b_ram_wdata = busy ? {32{data}} : field_b_wdata;
  assign combine_ram_ce = busy ? access : combine_ce;
  assign combine_ram_we = busy ? write : combine_we;
  assign combine_ram_addr = busy ? address : combine_addr;
  assign combine_ram_wdata = busy ? {32{data}} : combine_wdata;
  assign combination_ram_ce = busy ? access : combination_ce;
  assign combination_ram_we = busy ? write : combination_we;
  assign combination_ram_addr = busy ? address : combination_addr;
  assign combination_ram_wdata = busy ? {64{data}} : combination_wdata;

endmodule
