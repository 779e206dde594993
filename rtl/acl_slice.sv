// Classifier slice partition
module acl_slice
  import acl_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,

  // Beat link
  input  logic [255:0]            link_data,
  input  logic [3:0]              link_first,
  input  logic [7:0]              link_len,
  input  logic [7:0]              link_sl,
  input  logic [1:0]              link_cmd,
  input  logic [1:0]              link_lane,
  input  logic [3:0]              link_mask,
  input  logic                    link_select,

  // Verdict return
  output logic                    vrd_valid,
  output logic [6:0]              vrd_priority,
  output logic [8:0]              vrd_rule,

  // Table command return
  output logic                    rsp_valid,
  output logic [63:0]             rsp_data,

  // Buffer entries taken
  output logic                    consumed,

  // Status and BIST
  output logic                    ready,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [3:0]              bist_fail,

  // Scan, stitched by the flow
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic [3:0][63:0] beat_data;
  logic [3:0]       beat_first;
  logic [7:0]       beat_length;
  logic [7:0]       beat_segments;
  logic [1:0]       beat_command;
  logic [1:0]       close_lane;
  logic [3:0]       beat_mask;
  logic             beat_select;
  logic             close;
  logic             header_write;

  logic             head_valid;
  logic             head_first;
  logic             head_close;
  logic [63:0]      head_data;
  logic [7:0]       head_length;
  logic [7:0]       head_segments;
  logic             take;
  logic             take_first;

  logic             element;
  logic             first;
  logic             last;
  logic [2:0]       ctx;
  logic             table_write;
  logic             table_read;
  logic [2:0]       table_code;
  logic [7:0]       index;
  logic [63:0]      data;
  logic [63:0]      write_data;

  logic        prefix_write;
  logic [58:0] prefix_entry;
  logic [3:0]  locator_class;

  logic        field_a_ce;
  logic        field_a_we;
  logic [7:0]  field_a_addr;
  logic [31:0] field_a_wdata;
  logic [31:0] field_a_rdata;
  logic        field_b_ce;
  logic        field_b_we;
  logic [7:0]  field_b_addr;
  logic [31:0] field_b_wdata;
  logic [31:0] field_b_rdata;
  logic        combine_ce;
  logic        combine_we;
  logic [7:0]  combine_addr;
  logic [31:0] combine_wdata;
  logic [31:0] combine_rdata;
  logic        combination_ce;
  logic        combination_we;
  logic [7:0]  combination_addr;
  logic [63:0] combination_wdata;
  logic [63:0] combination_rdata;

  logic        field_a_ram_ce;
  logic        field_a_ram_we;
  logic [7:0]  field_a_ram_addr;
  logic [31:0] field_a_ram_wdata;
  logic        field_b_ram_ce;
  logic        field_b_ram_we;
  logic [7:0]  field_b_ram_addr;
  logic [31:0] field_b_ram_wdata;
  logic        combine_ram_ce;
  logic        combine_ram_we;
  logic [7:0]  combine_ram_addr;
  logic [31:0] combine_ram_wdata;
  logic        combination_ram_ce;
  logic        combination_ram_we;
  logic [7:0]  combination_ram_addr;
  logic [63:0] combination_ram_wdata;

  logic        result_element;
  logic        result_first;
  logic        result_last;
  logic [6:0]  result_priority;
  logic [8:0]  result_rule;

  logic        reset_n;

  assign scan_out = '0;

  // Register the reset
  // The reset reaches every flop of the slice, so it gets a full cycle from
  // a local register rather than the link budget from the port.
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Register every link input
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_data <= '0;
      beat_first <= '0;
      beat_length <= '0;
      beat_segments <= '0;
      beat_command <= LINK_ELEMENT;
      close_lane <= '0;
      beat_mask <= '0;
      beat_select <= 1'b0;
    end else begin
      beat_data <= link_data;
      beat_first <= link_first;
      beat_length <= link_len;
      beat_segments <= link_sl;
      beat_command <= link_cmd;
      close_lane <= link_lane;
      beat_mask <= link_mask;
      beat_select <= link_select;
    end
  end

  assign close = (beat_command == LINK_CLOSE) & beat_select;
  assign header_write = |(beat_mask & beat_first);

  // Element buffer and packet headers
  slice_buffer u_buffer (
    .clk(core_clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .lane_data(beat_data),
    .lane_first(beat_first),
    .lane_mask(beat_mask),
    .close(close),
    .close_lane(close_lane),
    .take(take),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_close(head_close),
    .head_data(head_data)
  );

  slice_header_queue u_headers (
    .clk(core_clk),
    .rst_n(reset_n),
    .write(header_write),
    .write_length(beat_length),
    .write_segments(beat_segments),
    .read(take_first),
    .head_length(head_length),
    .head_segments(head_segments)
  );

  // Read side and context
  slice_context u_context (
    .clk(core_clk),
    .rst_n(reset_n),
    .link_cmd(beat_command),
    .link_select(beat_select),
    .link_len(beat_length),
    .link_code(beat_segments[2:0]),
    .link_data(beat_data[0]),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_close(head_close),
    .head_data(head_data),
    .head_length(head_length),
    .head_segments(head_segments),
    .take(take),
    .take_first(take_first),
    .consumed(consumed),
    .element(element),
    .first(first),
    .last(last),
    .ctx(ctx),
    .data(data),
    .table_write(table_write),
    .table_read(table_read),
    .table_code(table_code),
    .index(index),
    .write_data(write_data)
  );

  // Prefix match
  // Decode the write here rather than in the port list. Icarus takes a
  // package name inside a port connection for an undriven implicit net.
  assign prefix_write = table_write & (table_code == TABLE_PREFIX);

  prefix_table u_prefix (
    .clk(core_clk),
    .rst_n(reset_n),
    .locator(data[63:16]),
    .write(prefix_write),
    .index(index),
    .write_entry(write_data[58:0]),
    .read_entry(prefix_entry),
    .locator_class(locator_class)
  );

  // Table lookups
  slice_lookup u_lookup (
    .clk(core_clk),
    .rst_n(reset_n),
    .element(element),
    .first(first),
    .last(last),
    .ctx(ctx),
    .function_bytes(data[15:0]),
    .table_write(table_write),
    .table_read(table_read),
    .table_code(table_code),
    .index(index),
    .write_data(write_data),
    .prefix_entry(prefix_entry),
    .locator_class(locator_class),
    .field_a_ce(field_a_ce),
    .field_a_we(field_a_we),
    .field_a_addr(field_a_addr),
    .field_a_wdata(field_a_wdata),
    .field_a_rdata(field_a_rdata),
    .field_b_ce(field_b_ce),
    .field_b_we(field_b_we),
    .field_b_addr(field_b_addr),
    .field_b_wdata(field_b_wdata),
    .field_b_rdata(field_b_rdata),
    .combine_ce(combine_ce),
    .combine_we(combine_we),
    .combine_addr(combine_addr),
    .combine_wdata(combine_wdata),
    .combine_rdata(combine_rdata),
    .combination_ce(combination_ce),
    .combination_we(combination_we),
    .combination_addr(combination_addr),
    .combination_wdata(combination_wdata),
    .combination_rdata(combination_rdata),
    .result_element(result_element),
    .result_first(result_first),
    .result_last(result_last),
    .result_priority(result_priority),
    .result_rule(result_rule),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data)
  );

  // Packet merge
  packet_merge u_merge (
    .clk(core_clk),
    .rst_n(reset_n),
    .result_element(result_element),
    .result_first(result_first),
    .result_last(result_last),
    .result_priority(result_priority),
    .result_rule(result_rule),
    .vrd_valid(vrd_valid),
    .vrd_priority(vrd_priority),
    .vrd_rule(vrd_rule)
  );

  // Clear, BIST and SRAM port select
  slice_bist u_bist (
    .clk(core_clk),
    .rst_n(reset_n),
    .bist_start(bist_start),
    .ready(ready),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .field_a_ce(field_a_ce),
    .field_a_we(field_a_we),
    .field_a_addr(field_a_addr),
    .field_a_wdata(field_a_wdata),
    .field_b_ce(field_b_ce),
    .field_b_we(field_b_we),
    .field_b_addr(field_b_addr),
    .field_b_wdata(field_b_wdata),
    .combine_ce(combine_ce),
    .combine_we(combine_we),
    .combine_addr(combine_addr),
    .combine_wdata(combine_wdata),
    .combination_ce(combination_ce),
    .combination_we(combination_we),
    .combination_addr(combination_addr),
    .combination_wdata(combination_wdata),
    .field_a_ram_ce(field_a_ram_ce),
    .field_a_ram_we(field_a_ram_we),
    .field_a_ram_addr(field_a_ram_addr),
    .field_a_ram_wdata(field_a_ram_wdata),
    .field_a_ram_rdata(field_a_rdata),
    .field_b_ram_ce(field_b_ram_ce),
    .field_b_ram_we(field_b_ram_we),
    .field_b_ram_addr(field_b_ram_addr),
    .field_b_ram_wdata(field_b_ram_wdata),
    .field_b_ram_rdata(field_b_rdata),
    .combine_ram_ce(combine_ram_ce),
    .combine_ram_we(combine_ram_we),
    .combine_ram_addr(combine_ram_addr),
    .combine_ram_wdata(combine_ram_wdata),
    .combine_ram_rdata(combine_rdata),
    .combination_ram_ce(combination_ram_ce),
    .combination_ram_we(combination_ram_we),
    .combination_ram_addr(combination_ram_addr),
    .combination_ram_wdata(combination_ram_wdata),
    .combination_ram_rdata(combination_rdata)
  );

  // SRAMs
  sram_256x32 u_field_a (
    .clk(core_clk),
    .ce(field_a_ram_ce),
    .we(field_a_ram_we),
    .addr(field_a_ram_addr),
    .wdata(field_a_ram_wdata),
    .rdata(field_a_rdata)
  );

  sram_256x32 u_field_b (
    .clk(core_clk),
    .ce(field_b_ram_ce),
    .we(field_b_ram_we),
    .addr(field_b_ram_addr),
    .wdata(field_b_ram_wdata),
    .rdata(field_b_rdata)
  );

  sram_256x32 u_combine (
    .clk(core_clk),
    .ce(combine_ram_ce),
    .we(combine_ram_we),
    .addr(combine_ram_addr),
    .wdata(combine_ram_wdata),
    .rdata(combine_rdata)
  );

  sram_256x64 u_combination (
    .clk(core_clk),
    .ce(combination_ram_ce),
    .we(combination_ram_we),
    .addr(combination_ram_addr),
    .wdata(combination_ram_wdata),
    .rdata(combination_rdata)
  );

endmodule
