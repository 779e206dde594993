// Slice read side and element context
module slice_context
  import acl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Table command fields of the input register
  input  logic [1:0]  link_cmd,
  input  logic        link_select,
  input  logic [7:0]  link_len,
  input  logic [2:0]  link_code,
  input  logic [63:0] link_data,

  // Oldest buffer item and its packet header
  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_close,
  input  logic [63:0] head_data,
  input  logic [7:0]  head_length,
  input  logic [7:0]  head_segments,
  output logic        take,
  output logic        take_first,
  output logic        consumed,

  // Word for the lookups
  output logic        element,
  output logic        first,
  output logic        last,
  output logic [2:0]  ctx,
  output logic [63:0] data,
  output logic        table_write,
  output logic        table_read,
  output logic [2:0]  table_code,
  output logic [7:0]  index,
  output logic [63:0] write_data
);

  logic       command_arrive;
  logic       command_valid;
  logic       command_write;

  logic       open;
  logic       one_left;
  logic [7:0] remaining;
  logic       apply;
  logic       self_close;
  logic       take_element;
  logic       take_close;

  logic [7:0] sid_index;
  logic [7:0] segments_left;
  logic       final_element;
  logic [1:0] tag;

  // Hold the table command until a packet boundary
  // The fields stay in place after the command is applied, so the later
  // pipeline stages and the prefix table read them here. The top sends no
  // other command before this one has answered.
  assign command_arrive = (link_cmd == LINK_WRITE) | ((link_cmd == LINK_READ) & link_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      table_code <= '0;
      index <= '0;
      write_data <= '0;
    end else if (command_arrive) begin
      command_valid <= 1'b1;
      command_write <= (link_cmd == LINK_WRITE);
      table_code <= link_code;
      index <= link_len;
      write_data <= link_data;
    end else if (apply) begin
      command_valid <= 1'b0;
    end
  end

  // Choose this cycle's word
  // A command is applied only while no packet is open, and takes the cycle.
  // A first element that meets an open packet first closes it in a cycle of
  // its own and is taken in the next.
  assign apply = command_valid & ~open;
  assign self_close = head_valid & head_first & open;
  assign take = head_valid & ~apply & ~(head_first & open);
  assign take_first = take & head_first;
  assign take_close = take & head_close;
  assign take_element = take & ~head_first & ~head_close;

  // Track the packet open at the read side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      one_left <= 1'b0;
      remaining <= '0;
    end else if (take_first) begin
      open <= (head_length != '0);
      one_left <= (head_length == 8'd1);
      remaining <= head_length;
    end else if (take_element) begin
      open <= open & ~one_left;
      one_left <= (remaining == 8'd2);
      remaining <= remaining - 8'd1;
    end else if (take_close | self_close) begin
      open <= 1'b0;
      one_left <= 1'b0;
    end
  end

  // Register the word
  // An element or close marker taken while no packet is open is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      table_write <= 1'b0;
      table_read <= 1'b0;
      consumed <= 1'b0;
    end else begin
      element <= take_first | (take_element & open);
      first <= take_first;
      last <= self_close | (take_close & open) | (take_first & (head_length == '0)) | (take_element & open & one_left);
      table_write <= apply & command_write;
      table_read <= apply & ~command_write;
      consumed <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= '0;
    end else if (take) begin
      data <= head_data;
    end
  end

  // Count the SIDs of the packet
  // Segments-left is taken with the first element, which is classified
  // without it, so the packet before keeps its own value to the end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segments_left <= '0;
    end else if (take_first) begin
      segments_left <= head_segments;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sid_index <= '0;
    end else if (first) begin
      sid_index <= '0;
    end else if (element) begin
      sid_index <= sid_index + 8'd1;
    end
  end

  // Classify the element as source, visited, active or pending
  always_comb begin
    if (first) begin
      tag = 2'd0;
      final_element = last;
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

endmodule
