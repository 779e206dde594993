// Packet queue of one slice
module acl_packet_queue
  import acl_pkg::*;
#(
  parameter int SOURCE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                test_enable,

  // Dispatch, from the dispatcher's registers in the west band
  input  logic                push_in,
  input  logic [TAG_BITS-1:0] push_tag_in,
  input  logic [7:0]          push_length_in,
  input  logic                push_sl_range_in,
  input  logic                push_format_in,
  input  logic                truncate_in,
  input  logic [2:0]          truncate_entry_in,

  // Slice verdict, in packet order
  input  logic                verdict_valid,
  input  logic [6:0]          verdict_priority,
  input  logic [8:0]          verdict_rule,

  // Head to the merge
  output logic                head_ready,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [28:0]         head_status,
  output logic                tag_at_head,
  output logic                tag_at_next,
  output logic                tag_at_after,

  // Reorder head and the two tags after it, and its issue of the last cycle
  input  logic [TAG_BITS-1:0] reorder_head_tag,
  input  logic [TAG_BITS-1:0] reorder_next_tag,
  input  logic [TAG_BITS-1:0] reorder_after_tag,
  input  logic                issued,

  // Flags of every merge source, this queue's among them, for its own pop
  input  logic [4:0]          source_ready,
  input  logic [4:0]          source_at_head,
  input  logic [4:0]          source_at_next,
  input  logic [4:0]          source_at_after
);

  // Flush once the pushes that were on their way at a rail failure are in
  // The dispatcher sees the failure a cycle after the power controller and
  // its pushes take two registers to get here, so the flush waits three.
  localparam int FLUSH_DELAY = 3;


  localparam int DEPTH = 8;

  logic [DEPTH-1:0][TAG_BITS-1:0] tag;
  logic [DEPTH-1:0][7:0]          length;
  logic [DEPTH-1:0]               truncated;
  logic [DEPTH-1:0]               sl_range;
  logic [DEPTH-1:0]               format;
  logic [DEPTH-1:0]               rail_fail;
  logic [DEPTH-1:0]               done;
  logic [DEPTH-1:0]               done_next;
  logic [DEPTH-1:0]               push_slot;
  logic [DEPTH-1:0]               kept_done;
  logic [DEPTH-1:0]               verdict_slot;
  logic [DEPTH-1:0][6:0]          priority_value;
  logic [DEPTH-1:0][8:0]          rule;

  logic                push;
  logic [TAG_BITS-1:0] push_tag;
  logic [7:0]          push_length;
  logic                push_sl_range;
  logic                push_format;
  logic                truncate;
  logic [2:0]          truncate_entry;
  logic [FLUSH_DELAY-1:0] flush_delay;
  logic                flush_now;

  logic [3:0] write_pointer;
  logic [2:0] verdict_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] filled;
  logic       head_fail;
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] next_select;
  logic [TAG_BITS-1:0] stay_tag;
  logic [TAG_BITS-1:0] advance_tag;
  logic       stay_ready;
  logic       advance_ready;
  logic [2:0] stay_at;
  logic [2:0] advance_at;
  logic [4:0] grant;
  logic       pop;
  logic [DEPTH-1:0] push_clk;
  logic [DEPTH-1:0] verdict_clk;

  // Register the dispatcher's writes and the rail failure on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
      truncate <= 1'b0;
      flush_delay <= '0;
    end else begin
      push <= push_in;
      truncate <= truncate_in;
      flush_delay <= {flush_delay[FLUSH_DELAY-2:0], flush};
    end
  end

  always_ff @(posedge clk) begin
    push_tag <= push_tag_in;
    push_length <= push_length_in;
    push_sl_range <= push_sl_range_in;
    push_format <= push_format_in;
    truncate_entry <= truncate_entry_in;
  end

  assign flush_now = flush_delay[FLUSH_DELAY-1];

  // Write a new packet and its verdict, each entry on gated clocks
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    clk_gate u_push_gate (
      .clk(clk),
      .enable(push && write_pointer[2:0] == 3'(e)),
      .test_enable(test_enable),
      .gated_clk(push_clk[e])
    );

    logic [TAG_BITS+9:0] header;

    always_ff @(posedge push_clk[e]) begin
      header <= {push_tag, push_length, push_sl_range, push_format};
    end

    assign {tag[e], length[e], sl_range[e], format[e]} = header;

    clk_gate u_verdict_gate (
      .clk(clk),
      .enable(verdict_valid && verdict_pointer == 3'(e)),
      .test_enable(test_enable),
      .gated_clk(verdict_clk[e])
    );

    logic [15:0] result;

    always_ff @(posedge verdict_clk[e]) begin
      result <= {verdict_priority, verdict_rule};
    end

    assign {priority_value[e], rule[e]} = result;
  end

  // Mark a close
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_pointer[2:0] == 3'(e)) begin
        truncated[e] <= 1'b0;
      end else if (truncate && truncate_entry == 3'(e)) begin
        truncated[e] <= 1'b1;
      end
    end
  end

  // Pair each verdict with the oldest packet still waiting for one
  // A rail failure gives every waiting packet its verdict at once. The
  // verdict's valid comes from the clamps beside the slice, so it enters
  // the next done flags, and the ready flag formed from them, last.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_done
    assign push_slot[e] = push && write_pointer[2:0] == 3'(e);
    assign kept_done[e] = ~push_slot[e] & (done[e] | flush_now);
    assign verdict_slot[e] = ~push_slot[e] & (verdict_pointer == 3'(e));
  end

  assign done_next = kept_done | ({DEPTH{verdict_valid}} & verdict_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      rail_fail <= '0;
    end else begin
      done <= done_next;
      for (int e = 0; e < DEPTH; e++) begin
        if (push_slot[e]) begin
          rail_fail[e] <= 1'b0;
        end else if (flush_now && !done[e]) begin
          rail_fail[e] <= 1'b1;
        end
      end
    end
  end

  // Pop with the merge's grant, made here from the same flags
  assign grant = merge_grant(source_ready, source_at_head, source_at_next, source_at_after, issued);
  assign pop = grant[SOURCE];

  // Move the pointers
  assign filled = count + 4'(push);
  assign count_next = pop ? filled - 4'd1 : filled;
  assign next_select = {head_select[DEPTH-2:0], head_select[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_select <= DEPTH'(1);
      verdict_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      if (pop) begin
        head_select <= next_select;
      end
      count <= count_next;
      if (flush_now) begin
        verdict_pointer <= write_pointer[2:0];
      end else if (verdict_valid) begin
        verdict_pointer <= verdict_pointer + 3'd1;
      end
    end
  end

  // Present the head tag from a register, loaded with the tag of the entry
  // that is the head in the next cycle
  // A push into that entry in the same cycle leaves the register, and the
  // compares below, one cycle stale. The push also clears the entry's done
  // flag, so head_ready is low in that cycle and the merge never uses them.
  always_comb begin
    stay_tag = '0;
    advance_tag = '0;
    for (int e = 0; e < DEPTH; e++) begin
      stay_tag |= {TAG_BITS{head_select[e]}} & tag[e];
      advance_tag |= {TAG_BITS{next_select[e]}} & tag[e];
    end
  end

  always_ff @(posedge clk) begin
    head_tag <= pop ? advance_tag : stay_tag;
  end

  // Compare the next cycle's head tag with the reorder head and the two tags
  // after it, so that the merge's grant starts at flops
  assign stay_at[0] = stay_tag == reorder_head_tag;
  assign stay_at[1] = stay_tag == reorder_next_tag;
  assign stay_at[2] = stay_tag == reorder_after_tag;
  assign advance_at[0] = advance_tag == reorder_head_tag;
  assign advance_at[1] = advance_tag == reorder_next_tag;
  assign advance_at[2] = advance_tag == reorder_after_tag;

  always_ff @(posedge clk) begin
    {tag_at_after, tag_at_next, tag_at_head} <= pop ? advance_at : stay_at;
  end

  // Present head_ready from a register as well, loaded with its value for
  // the next cycle's head, pointers and done flags, so that the pop loop
  // through the merge starts at a flop
  assign stay_ready = ((|(head_select & kept_done)) | (verdict_valid & (|(head_select & verdict_slot)))) & (filled != 4'd0);
  assign advance_ready = ((|(next_select & kept_done)) | (verdict_valid & (|(next_select & verdict_slot)))) & (filled > 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= pop ? advance_ready : stay_ready;
    end
  end

  // Read the rest of the head through AND-OR trees on its one-hot pointer
  always_comb begin
    head_status = '0;
    head_fail = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      head_fail |= head_select[e] & rail_fail[e];
      head_status[8:0] |= {9{head_select[e] & ~rail_fail[e]}} & rule[e];
      head_status[15:9] |= {7{head_select[e] & ~rail_fail[e]}} & priority_value[e];
      head_status[23:16] |= {8{head_select[e]}} & length[e];
      head_status[STATUS_TRUNCATED] |= head_select[e] & truncated[e];
      head_status[STATUS_SL_RANGE] |= head_select[e] & sl_range[e];
      head_status[STATUS_FORMAT] |= head_select[e] & format[e];
    end
    head_status[STATUS_BYPASS] = head_fail;
    head_status[STATUS_RAIL_FAIL] = head_fail;
  end

  // Arm the checks once a reset has acted, since registers start at random
  // values in simulation and checks_armed alone starts known
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the head registers against the entries
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      head_ready_exact: assert (head_ready == ((|(head_select & done)) && count != 4'd0));
      if (head_ready) begin
        head_tag_exact: assert (head_tag == stay_tag);
        head_match_exact: assert ((issued ? tag_at_next : tag_at_head) == (head_tag == reorder_head_tag));
        head_follow_exact: assert ((issued ? tag_at_after : tag_at_next) == (head_tag == reorder_next_tag));
      end
    end
  end

endmodule
