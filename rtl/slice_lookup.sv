// Field, combine and combination lookups
module slice_lookup
  import acl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Buffer output word
  input  logic        element,
  input  logic        first,
  input  logic        last,
  input  logic [2:0]  ctx,
  input  logic [15:0] function_bytes,

  // Table command, held for the whole pipeline
  input  logic        table_write,
  input  logic        table_read,
  input  logic [2:0]  table_code,
  input  logic [7:0]  index,
  input  logic [63:0] write_data,

  // Prefix table
  input  logic [58:0] prefix_entry,
  input  logic [3:0]  locator_class,

  // SRAM ports
  output logic        field_a_ce,
  output logic        field_a_we,
  output logic [7:0]  field_a_addr,
  output logic [31:0] field_a_wdata,
  input  logic [31:0] field_a_rdata,
  output logic        field_b_ce,
  output logic        field_b_we,
  output logic [7:0]  field_b_addr,
  output logic [31:0] field_b_wdata,
  input  logic [31:0] field_b_rdata,
  output logic        combine_ce,
  output logic        combine_we,
  output logic [7:0]  combine_addr,
  output logic [31:0] combine_wdata,
  input  logic [31:0] combine_rdata,
  output logic        combination_ce,
  output logic        combination_we,
  output logic [7:0]  combination_addr,
  output logic [63:0] combination_wdata,
  input  logic [63:0] combination_rdata,

  // Element result
  output logic        result_element,
  output logic        result_first,
  output logic        result_last,
  output logic [6:0]  result_priority,
  output logic [8:0]  result_rule,

  // Table read return
  output logic        rsp_valid,
  output logic [63:0] rsp_data
);

  logic        command;

  logic        s1_element;
  logic        s1_first;
  logic        s1_last;
  logic [2:0]  s1_ctx;
  logic        s1_write;
  logic        s1_read;
  logic        s1_command;
  logic [3:0]  class_a;
  logic [3:0]  class_b;

  logic        s2_element;
  logic        s2_first;
  logic        s2_last;
  logic [2:0]  s2_ctx;
  logic        s2_write;
  logic        s2_read;
  logic        s2_command;
  logic [3:0]  function_class;

  logic        s3_element;
  logic        s3_first;
  logic        s3_last;
  logic [1:0]  s3_tag;
  logic        s3_write;
  logic        s3_read;
  logic [15:0] result;

  // Read the field tables
  assign command = table_write | table_read;
  assign field_a_ce = element | (command & (table_code == TABLE_FIELD_A));
  assign field_a_we = table_write & (table_code == TABLE_FIELD_A);
  assign field_a_addr = element ? function_bytes[15:8] : index;
  assign field_a_wdata = write_data[31:0];
  assign field_b_ce = element | (command & (table_code == TABLE_FIELD_B));
  assign field_b_we = table_write & (table_code == TABLE_FIELD_B);
  assign field_b_addr = element ? function_bytes[7:0] : index;
  assign field_b_wdata = write_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_element <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_ctx <= '0;
      s1_write <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_element <= element;
      s1_first <= first;
      s1_last <= last;
      s1_ctx <= ctx;
      s1_write <= table_write;
      s1_read <= table_read;
    end
  end

  // Read the combine table at the two field classes
  assign class_a = field_a_rdata[4*s1_ctx +: 4];
  assign class_b = field_b_rdata[4*s1_ctx +: 4];
  assign s1_command = s1_write | s1_read;
  assign combine_ce = s1_element | (s1_command & (table_code == TABLE_COMBINE));
  assign combine_we = s1_write & (table_code == TABLE_COMBINE);
  assign combine_addr = s1_element ? {class_a, class_b} : index;
  assign combine_wdata = write_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_element <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_ctx <= '0;
      s2_write <= 1'b0;
      s2_read <= 1'b0;
    end else begin
      s2_element <= s1_element;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_ctx <= s1_ctx;
      s2_write <= s1_write;
      s2_read <= s1_read;
    end
  end

  // Read the combination table at the locator and function classes
  assign function_class = combine_rdata[4*s2_ctx +: 4];
  assign s2_command = s2_write | s2_read;
  assign combination_ce = s2_element | (s2_command & (table_code == TABLE_COMBINATION));
  assign combination_we = s2_write & (table_code == TABLE_COMBINATION);
  assign combination_addr = s2_element ? {locator_class, function_class} : index;
  assign combination_wdata = write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_element <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s3_tag <= '0;
      s3_write <= 1'b0;
      s3_read <= 1'b0;
    end else begin
      s3_element <= s2_element;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_tag <= s2_ctx[1:0];
      s3_write <= s2_write;
      s3_read <= s2_read;
    end
  end

  // Register the result for the tag
  assign result = combination_rdata[16*s3_tag +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_element <= 1'b0;
      result_first <= 1'b0;
      result_last <= 1'b0;
      result_priority <= '0;
      result_rule <= '0;
    end else begin
      result_element <= s3_element;
      result_first <= s3_first;
      result_last <= s3_last;
      result_priority <= result[15:9];
      result_rule <= result[8:0];
    end
  end

  // Capture read data where the command meets its table
  // Every other command clears the data as it enters, so a write answers
  // with zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else if (table_read && (table_code == TABLE_PREFIX)) begin
      rsp_data <= {5'b0, prefix_entry};
    end else if (command) begin
      rsp_data <= '0;
    end else if (s1_read && (table_code == TABLE_FIELD_A)) begin
      rsp_data <= {32'b0, field_a_rdata};
    end else if (s1_read && (table_code == TABLE_FIELD_B)) begin
      rsp_data <= {32'b0, field_b_rdata};
    end else if (s2_read && (table_code == TABLE_COMBINE)) begin
      rsp_data <= {32'b0, combine_rdata};
    end else if (s3_read && (table_code == TABLE_COMBINATION)) begin
      rsp_data <= combination_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s3_read | s3_write;
    end
  end

endmodule
