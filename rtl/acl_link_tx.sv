// Element link sender of one slice
module acl_link_tx
  import acl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Slice ready after the clamp, and its registered copy for the top
  input  logic        slice_ready_raw,
  output logic        slice_ready,

  // Element buffer head, read by the buffer on an offer
  output logic        take_first,
  output logic        take_element,
  input  logic        head_valid,
  input  logic        head_first,
  input  logic [63:0] head_element,
  input  logic        pop,

  // Packet queue entry of the next packet to start
  input  logic [7:0]  start_length,
  input  logic [7:0]  start_sl,
  output logic        packet_start,

  // Close of the packet on the link after its buffered words
  input  logic        close_request,

  // Table command
  input  logic        command_request,
  input  logic        command_write,
  input  logic [2:0]  command_table,
  input  logic [7:0]  command_index,
  input  logic [63:0] command_data,
  output logic        command_sent,

  // Link registers
  output logic        link_valid,
  output logic [1:0]  link_cmd,
  output logic        link_first,
  output logic [63:0] link_data,
  output logic [7:0]  link_len,
  output logic [7:0]  link_sl,

  // Elements retired the cycle before, for the dispatcher's load
  output logic [8:0]  load_sent,
  output logic        idle
);

  logic       open;
  logic [8:0] remaining;
  logic [3:0] closes;
  logic       usable;
  logic       send_command;
  logic       send_element;
  logic       send_first;
  logic       send_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= slice_ready_raw;
    end
  end

  // Choose this cycle's link word
  // A command takes the boundary between packets ahead of buffered words.
  assign usable = slice_ready & ~flush;
  assign send_command = usable & command_request & ~open;
  assign take_first = usable & ~send_command & ~open;
  assign take_element = usable & open;
  assign send_first = pop & head_first;
  assign send_element = pop & ~head_first;
  assign send_close = usable & open & (closes != 4'd0) & (~head_valid | head_first);

  assign packet_start = send_first;
  assign command_sent = send_command;

  // Track the packet open on the link
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      open <= 1'b0;
      remaining <= '0;
      closes <= '0;
      load_sent <= '0;
    end else begin
      if (send_first) begin
        open <= start_length != 8'd0;
        remaining <= {1'b0, start_length};
      end else if (send_element) begin
        open <= remaining != 9'd1;
        remaining <= remaining - 9'd1;
      end else if (send_close) begin
        open <= 1'b0;
        remaining <= '0;
      end
      closes <= closes + 4'(close_request) - 4'(send_close);
      if (send_close) begin
        load_sent <= remaining;
      end else begin
        load_sent <= 9'(pop);
      end
    end
  end

  // Drive the link from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_cmd <= LINK_ELEMENT;
      link_first <= 1'b0;
      link_data <= '0;
      link_len <= '0;
      link_sl <= '0;
    end else begin
      link_valid <= send_command | pop | send_close;
      link_first <= send_first;
      if (send_command) begin
        link_cmd <= command_write ? LINK_WRITE : LINK_READ;
        link_data <= command_data;
        link_len <= command_index;
        link_sl <= {5'd0, command_table};
      end else begin
        link_cmd <= send_close ? LINK_CLOSE : LINK_ELEMENT;
        link_data <= head_element;
        if (send_first) begin
          link_len <= start_length;
          link_sl <= start_sl;
        end
      end
    end
  end

  assign idle = ~open;

endmodule
