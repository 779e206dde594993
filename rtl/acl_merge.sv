// Verdict merge
module acl_merge
  import acl_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Packet queue heads, each of which pops itself on the same grant
  input  logic [3:0]               slice_ready,
  input  logic [3:0][TAG_BITS-1:0] slice_tag,
  input  logic [3:0][28:0]         slice_status,
  input  logic [3:0]               slice_at_head,
  input  logic [3:0]               slice_at_next,
  input  logic [3:0]               slice_at_after,

  // Bypass queue head flags, for the packet queues' grants
  output logic                     bypass_ready,
  output logic                     bypass_at_head,
  output logic                     bypass_at_next,
  output logic                     bypass_at_after,

  // Bypass verdicts, the closed packet first, from the dispatcher's registers
  input  logic                     close_valid_in,
  input  logic [TAG_BITS-1:0]      close_tag_in,
  input  logic [7:0]               close_length_in,
  input  logic [2:0]               close_flags_in,
  input  logic                     bypass_valid_in,
  input  logic [TAG_BITS-1:0]      bypass_tag_in,
  input  logic [7:0]               bypass_length_in,
  input  logic [2:0]               bypass_flags_in,

  // Pops, registered for the dispatcher's counts
  output logic [3:0]               pop_return,
  output logic                     bypass_pop_return,

  // Reorder buffer
  input  logic [TAG_BITS-1:0]      head_tag,
  input  logic [TAG_BITS-1:0]      head_next_tag,
  input  logic [TAG_BITS-1:0]      head_after_tag,
  input  logic                     issued,
  output logic                     merge_valid,
  output logic [TAG_BITS-1:0]      merge_tag,
  output logic [28:0]              merge_status
);

  localparam int FIELDS = TAG_BITS + 8 + 3;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                     close_valid;
  logic [TAG_BITS-1:0]      close_tag;
  logic [7:0]               close_length;
  logic [2:0]               close_flags;
  logic                     bypass_valid;
  logic [TAG_BITS-1:0]      bypass_tag;
  logic [7:0]               bypass_length;
  logic [2:0]               bypass_flags;

  logic [DEPTH-1:0][FIELDS-1:0] queue;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [FIELDS-1:0] close_entry;
  logic [FIELDS-1:0] bypass_entry;
  logic [FIELDS-1:0] queue_head;
  logic [FIELDS-1:0] queue_next;
  logic [1:0]        pushes;
  logic [POINTER_BITS:0] filled;
  logic              queue_pop;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] bypass_slot;
  logic [TAG_BITS-1:0] stay_tag;
  logic [TAG_BITS-1:0] advance_tag;
  logic [TAG_BITS-1:0] queue_head_tag;
  logic [2:0]        stay_at;
  logic [2:0]        advance_at;

  logic [4:0]        ready;
  logic [4:0]        grant;
  logic [4:0][TAG_BITS-1:0] tag;
  logic [4:0][28:0]  status;
  logic [28:0]       queue_status;

  // Register the bypass verdicts on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      close_valid <= close_valid_in;
      bypass_valid <= bypass_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    close_tag <= close_tag_in;
    close_length <= close_length_in;
    close_flags <= close_flags_in;
    bypass_tag <= bypass_tag_in;
    bypass_length <= bypass_length_in;
    bypass_flags <= bypass_flags_in;
  end

  // Queue the bypass verdicts, two a cycle at most
  // The flags are format, sl_range and truncated, in status order. The
  // dispatcher counts the entries, so the queue never overflows.
  assign close_entry = {close_tag, close_length, close_flags};
  assign bypass_entry = {bypass_tag, bypass_length, bypass_flags};
  assign pushes = 2'(close_valid) + 2'(bypass_valid);

  assign bypass_slot = write_pointer + POINTER_BITS'(close_valid);

  always_ff @(posedge clk) begin
    if (close_valid) begin
      queue[write_pointer] <= close_entry;
    end
    if (bypass_valid) begin
      queue[bypass_slot] <= bypass_entry;
    end
  end

  // Move the pointers, with the pop selecting between outcomes formed ahead
  assign filled = count + (POINTER_BITS + 1)'(pushes);
  assign read_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      bypass_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pushes);
      read_pointer <= queue_pop ? read_next : read_pointer;
      count <= queue_pop ? filled - (POINTER_BITS + 1)'(1) : filled;
      bypass_ready <= queue_pop ? filled > (POINTER_BITS + 1)'(1) : filled != '0;
    end
  end

  assign queue_head = queue[read_pointer];
  assign queue_next = queue[read_next];

  // Keep the head tag in a register, loaded with the tag of the slot that
  // is read next, and its compares with the reorder head and the two tags
  // after it
  // A push that lands in that slot in the same cycle is forwarded, so the
  // register holds the head entry's tag whenever the queue is not empty.
  always_comb begin
    stay_tag = queue_head[FIELDS-1 -: TAG_BITS];
    if (close_valid && write_pointer == read_pointer) begin
      stay_tag = close_tag;
    end else if (bypass_valid && bypass_slot == read_pointer) begin
      stay_tag = bypass_tag;
    end
  end

  always_comb begin
    advance_tag = queue_next[FIELDS-1 -: TAG_BITS];
    if (close_valid && write_pointer == read_next) begin
      advance_tag = close_tag;
    end else if (bypass_valid && bypass_slot == read_next) begin
      advance_tag = bypass_tag;
    end
  end

  assign stay_at[0] = stay_tag == head_tag;
  assign stay_at[1] = stay_tag == head_next_tag;
  assign stay_at[2] = stay_tag == head_after_tag;
  assign advance_at[0] = advance_tag == head_tag;
  assign advance_at[1] = advance_tag == head_next_tag;
  assign advance_at[2] = advance_tag == head_after_tag;

  always_ff @(posedge clk) begin
    queue_head_tag <= queue_pop ? advance_tag : stay_tag;
    {bypass_at_after, bypass_at_next, bypass_at_head} <= queue_pop ? advance_at : stay_at;
  end

  // Gather the five sources
  for (genvar s = 0; s < 4; s++) begin : gen_source
    assign ready[s] = slice_ready[s];
    assign tag[s] = slice_tag[s];
    assign status[s] = slice_status[s];
  end

  always_comb begin
    queue_status = '0;
    queue_status[23:16] = queue_head[10:3];
    queue_status[STATUS_BYPASS] = 1'b1;
    queue_status[STATUS_FORMAT:STATUS_TRUNCATED] = queue_head[2:0];
  end

  assign ready[4] = bypass_ready;
  assign tag[4] = queue_head_tag;
  assign status[4] = queue_status;

  // Grant one source, as each packet queue does for its own pop
  assign grant = merge_grant(ready, {bypass_at_head, slice_at_head}, {bypass_at_next, slice_at_next}, {bypass_at_after, slice_at_after}, issued);

  always_comb begin
    merge_tag = '0;
    merge_status = '0;
    for (int k = 0; k < 5; k++) begin
      merge_tag |= {TAG_BITS{grant[k]}} & tag[k];
      merge_status |= {29{grant[k]}} & status[k];
    end
  end

  assign merge_valid = |ready;
  assign queue_pop = grant[4];

  // Return every pop to the dispatcher from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_return <= '0;
      bypass_pop_return <= 1'b0;
    end else begin
      pop_return <= grant[3:0];
      bypass_pop_return <= grant[4];
    end
  end

  // Arm the checks once a reset has acted, since registers start at random
  // values in simulation and checks_armed alone starts known
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the bypass head registers against the queue
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      bypass_ready_exact: assert (bypass_ready == (count != '0));
      if (bypass_ready) begin
        bypass_tag_exact: assert (queue_head_tag == queue_head[FIELDS-1 -: TAG_BITS]);
        bypass_match_exact: assert ((issued ? bypass_at_next : bypass_at_head) == (queue_head_tag == head_tag));
        bypass_follow_exact: assert ((issued ? bypass_at_after : bypass_at_next) == (queue_head_tag == head_next_tag));
      end
    end
  end

endmodule
