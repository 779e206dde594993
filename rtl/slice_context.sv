// Slice input register and element context
module slice_context
  import acl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_valid,
  input  logic [1:0]  link_cmd,
  input  logic        link_first,
  input  logic [63:0] link_data,
  input  logic [7:0]  link_len,
  input  logic [7:0]  link_sl,
  output logic        element,
  output logic        first,
  output logic        last,
  output logic [2:0]  ctx,
  output logic        table_write,
  output logic        table_read,
  output logic [2:0]  table_code,
  output logic [7:0]  index,
  output logic [63:0] data
);

  logic       word_valid;
  logic [1:0] word_cmd;
  logic       word_first;
  logic [7:0] word_len;
  logic [7:0] word_sl;

  logic [7:0] sid_index;
  logic [7:0] last_sid_index;
  logic [7:0] segments_left;

  logic       final_element;
  logic [1:0] tag;
  logic       close;
  logic       last_element;

  // Register the link word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_cmd <= LINK_ELEMENT;
      word_first <= 1'b0;
      data <= '0;
      word_len <= '0;
      word_sl <= '0;
    end else begin
      word_valid <= link_valid;
      word_cmd <= link_cmd;
      word_first <= link_first;
      data <= link_data;
      word_len <= link_len;
      word_sl <= link_sl;
    end
  end

  // Decode the word
  assign element = word_valid & (word_cmd == LINK_ELEMENT);
  assign table_write = word_valid & (word_cmd == LINK_WRITE);
  assign table_read = word_valid & (word_cmd == LINK_READ);
  assign first = element & word_first;
  assign table_code = word_sl[2:0];
  assign index = word_len;

  // Count the SIDs of the open packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sid_index <= '0;
      last_sid_index <= '0;
      segments_left <= '0;
    end else if (first) begin
      sid_index <= '0;
      last_sid_index <= word_len - 8'd1;
      segments_left <= word_sl;
    end else if (element) begin
      sid_index <= sid_index + 8'd1;
    end
  end

  // Classify the element as source, visited, active or pending
  always_comb begin
    if (word_first) begin
      tag = 2'd0;
      final_element = (word_len == '0);
    end else begin
      if (sid_index > segments_left) begin
        tag = 2'd1;
      end else if (sid_index == segments_left) begin
        tag = 2'd2;
      end else begin
        tag = 2'd3;
      end
      final_element = (sid_index == '0);
    end
  end

  assign ctx = {final_element, tag};

  // Mark the last word of the packet
  assign close = word_valid & (word_cmd == LINK_CLOSE);
  assign last_element = word_first ? (word_len == '0) : (sid_index == last_sid_index);
  assign last = close | (element & last_element);

endmodule
