// Verdict merge
module acl_merge
  import acl_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Packet queue heads
  input  logic [3:0]               slice_ready,
  input  logic [3:0][TAG_BITS-1:0] slice_tag,
  input  logic [3:0][28:0]         slice_status,
  output logic [3:0]               slice_pop,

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
  logic [1:0]        pushes;
  logic              queue_ready;
  logic              queue_pop;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] bypass_slot;
  logic [TAG_BITS-1:0] stay_tag;
  logic [TAG_BITS-1:0] advance_tag;
  logic [TAG_BITS-1:0] queue_head_tag;

  logic [4:0]        ready;
  logic [4:0]        match;
  logic [4:0]        follow;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pushes);
      read_pointer <= read_pointer + POINTER_BITS'(queue_pop);
      count <= count + (POINTER_BITS + 1)'(pushes) - (POINTER_BITS + 1)'(queue_pop);
    end
  end

  assign queue_head = queue[read_pointer];
  assign queue_ready = count != '0;

  // Keep the head tag in a register, loaded with the tag of the slot that
  // is read next, for the reorder compare
  // A push that lands in that slot in the same cycle is forwarded, so the
  // register holds the head entry's tag whenever the queue is not empty.
  assign read_next = read_pointer + POINTER_BITS'(1);

  always_comb begin
    stay_tag = queue[read_pointer][FIELDS-1 -: TAG_BITS];
    if (close_valid && write_pointer == read_pointer) begin
      stay_tag = close_tag;
    end else if (bypass_valid && bypass_slot == read_pointer) begin
      stay_tag = bypass_tag;
    end
  end

  always_comb begin
    advance_tag = queue[read_next][FIELDS-1 -: TAG_BITS];
    if (close_valid && write_pointer == read_next) begin
      advance_tag = close_tag;
    end else if (bypass_valid && bypass_slot == read_next) begin
      advance_tag = bypass_tag;
    end
  end

  always_ff @(posedge clk) begin
    queue_head_tag <= queue_pop ? advance_tag : stay_tag;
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

  assign ready[4] = queue_ready;
  assign tag[4] = queue_head_tag;
  assign status[4] = queue_status;

  // Grant the reorder head first, then the tag after it, else the lowest
  // ready source
  // The reorder buffer registers the grant, so a head granted in one cycle
  // issues in the next while head_tag still names it. Tags in flight are
  // unique, so when no source holds the head it is in the reorder buffer
  // or still in a slice, and the tag after it is the next one needed. The
  // head always wins, so a source passed over is served once its tag
  // reaches the head.
  for (genvar k = 0; k < 5; k++) begin : gen_match
    assign match[k] = ready[k] & (tag[k] == head_tag);
    assign follow[k] = ready[k] & (tag[k] == head_next_tag);
  end

  always_comb begin
    grant = '0;
    if (|match) begin
      grant = match;
    end else if (|follow) begin
      grant = follow;
    end else begin
      for (int k = 4; k >= 0; k--) begin
        if (ready[k]) begin
          grant = 5'(1) << k;
        end
      end
    end
  end

  always_comb begin
    merge_tag = '0;
    merge_status = '0;
    for (int k = 0; k < 5; k++) begin
      merge_tag |= {TAG_BITS{grant[k]}} & tag[k];
      merge_status |= {29{grant[k]}} & status[k];
    end
  end

  assign merge_valid = |ready;
  assign slice_pop = grant[3:0];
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

endmodule
