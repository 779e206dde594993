// Packet dispatcher
module acl_dispatch
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Beat from the ingress register
  input  logic                beat_valid,
  input  logic [3:0]          beat_keep,
  input  logic [3:0]          beat_user,
  input  logic [3:0][15:0]    beat_header,
  output logic                consume,

  // Mode
  input  logic                classify_enable,
  input  logic                slices_on,
  input  logic [3:0]          slices_ready,
  input  logic                bist_busy,
  input  logic                close_open,
  input  logic                rail_fail,

  // Slice resources
  input  logic [3:0]          credit_ok,
  input  logic [3:0][3:0]     bank_room,
  input  logic [3:0]          beat_room,
  input  logic [3:0][2:0]     queue_entry,
  input  logic [3:0][8:0]     load_sent,
  input  logic                tag_ok,
  input  logic                bypass_room,

  // Element buffer writes
  output logic [3:0]          lane_first,
  output logic [3:0][3:0]     lane_write,
  output logic [3:0]          take_head,

  // New packet
  output logic                tag_alloc,
  output logic [TAG_BITS-1:0] packet_tag,
  output logic [7:0]          packet_length,
  output logic [7:0]          packet_sl,
  output logic                packet_sl_range,
  output logic                packet_format,

  // Close of a classified packet
  output logic [3:0]          truncate,
  output logic [2:0]          truncate_entry,

  // Bypass verdicts, the open packet and a new packet
  output logic                close_valid,
  output logic [TAG_BITS-1:0] close_tag,
  output logic [7:0]          close_length,
  output logic                close_truncated,
  output logic                close_sl_range,
  output logic                close_format,
  output logic                bypass_valid,

  // Status
  output logic                packet_open,
  output logic                error_stray,
  output logic                error_format
);

  // Open packet
  logic                open;
  logic                open_bypass;
  logic [1:0]          open_slice;
  logic [2:0]          open_entry;
  logic [8:0]          open_remaining;
  logic [TAG_BITS-1:0] open_tag;
  logic [7:0]          open_length;
  logic                open_sl_range;
  logic                open_format;
  logic [7:0]          gap;

  logic [TAG_BITS-1:0] next_tag;
  logic [1:0]          turn;
  logic [3:0][11:0]    load;

  // Beat decode
  logic [3:0] start;
  logic [3:0] start_below;
  logic [3:0] later_first;
  logic [3:0] cut;
  logic [3:0] kept;
  logic [3:0] tail_lane;
  logic [3:0] head_lane;
  logic [3:0] tail_accept;
  logic [3:0] head_accept;
  logic [3:0][2:0] tail_position;
  logic [3:0][2:0] head_position;
  logic [2:0] tail_seen;
  logic [2:0] head_seen;
  logic [2:0] tail_count;
  logic [2:0] head_count;
  logic [3:0] take_tail;
  logic [2:0] tail_avail;
  logic [2:0] head_avail;
  logic       has_first;
  logic       multi_first;
  logic [7:0] length;
  logic [7:0] segments_left;
  logic [8:0] length_words;

  // Events
  logic       open_active;
  logic       tail_done;
  logic       head_done;
  logic       tail_write;
  logic       classify;
  logic       tail_room;
  logic       stall;
  logic       word_arrives;
  logic       close_power;
  logic       close_gap;
  logic       close_first;
  logic       closing;
  logic       truncating;
  logic       new_packet;

  // Slice choice
  logic [3:0]      eligible;
  logic [3:0][1:0] order;
  logic [3:0]      wins;
  logic [1:0]      chosen;

  // Find the first words and cut the beat at a second one
  assign start = beat_keep & beat_user;

  assign start_below[0] = 1'b0;
  assign start_below[1] = start[0];
  assign start_below[2] = |start[1:0];
  assign start_below[3] = |start[2:0];

  assign lane_first = start & ~start_below;
  assign later_first = start & start_below;
  assign has_first = |start;
  assign multi_first = |later_first;

  assign cut[0] = later_first[0];
  assign cut[1] = |later_first[1:0];
  assign cut[2] = |later_first[2:0];
  assign cut[3] = |later_first[3:0];

  assign kept = beat_keep & ~cut;
  assign tail_lane = kept & ~(start | start_below);
  assign head_lane = kept & (start | start_below);

  // Read the header of the first word
  always_comb begin
    length = '0;
    segments_left = '0;
    for (int i = 0; i < 4; i++) begin
      length |= {8{lane_first[i]}} & beat_header[i][15:8];
      segments_left |= {8{lane_first[i]}} & beat_header[i][7:0];
    end
  end

  assign length_words = {1'b0, length} + 9'd1;

  // Rank the words of the open packet and of the new one
  always_comb begin
    tail_seen = '0;
    head_seen = '0;
    for (int i = 0; i < 4; i++) begin
      tail_position[i] = tail_seen;
      head_position[i] = head_seen;
      tail_seen = tail_seen + {2'd0, tail_lane[i]};
      head_seen = head_seen + {2'd0, head_lane[i]};
    end
  end

  assign tail_avail = tail_seen;
  assign head_avail = head_seen;

  // Power-off closes the open packet ahead of the beat
  assign open_active = open & ~close_open;

  for (genvar i = 0; i < 4; i++) begin : gen_accept
    assign tail_accept[i] = tail_lane[i] & open_active & (9'(tail_position[i]) < open_remaining);
    assign head_accept[i] = head_lane[i] & (8'(head_position[i]) <= length);
  end

  assign tail_done = open_active & (open_remaining <= 9'(tail_avail));
  assign head_done = has_first & (8'(head_avail) > length);

  always_comb begin
    tail_count = '0;
    head_count = '0;
    for (int i = 0; i < 4; i++) begin
      tail_count = tail_count + {2'd0, tail_accept[i]};
      head_count = head_count + {2'd0, head_accept[i]};
    end
  end

  // Decide the mode of a new packet
  assign classify = has_first & classify_enable & slices_on & (&slices_ready) & ~bist_busy & ~close_open & ~rail_fail;
  assign tail_write = open_active & ~open_bypass & (tail_count != 3'd0);

  // Check the lane banks each slice needs for this beat
  // A beat writes a bank at most once, so one free entry in each bank it
  // uses is enough, whether the tail and the head share the slice or not.
  for (genvar s = 0; s < 4; s++) begin : gen_room
    assign eligible[s] = credit_ok[s] & beat_room[s] & (&(bank_room[s] | ~head_accept));
    assign order[s] = 2'(s) - turn;
  end

  assign tail_room = ~tail_write | (beat_room[open_slice] & (&(bank_room[open_slice] | ~tail_accept)));

  // Hold the beat while a resource is short
  assign stall = beat_valid & ((~tail_room) | (has_first & ~tag_ok) | (classify & ~|eligible) | ((has_first | (open_active & open_bypass)) & ~bypass_room));
  assign consume = beat_valid & ~stall;

  // Pick the least-loaded eligible slice, ties in turn
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wins[s] = eligible[s];
      for (int t = 0; t < 4; t++) begin
        if (t != s) begin
          wins[s] &= ~eligible[t] | (load[s] < load[t]) | ((load[s] == load[t]) & (order[s] < order[t]));
        end
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int s = 0; s < 4; s++) begin
      chosen |= {2{wins[s]}} & 2'(s);
    end
  end

  assign new_packet = consume & has_first;
  assign take_head = wins & {4{new_packet & classify}};

  for (genvar s = 0; s < 4; s++) begin : gen_take
    assign take_tail[s] = consume & tail_write & (open_slice == 2'(s));
    assign lane_write[s] = ({4{take_tail[s]}} & tail_accept) | ({4{take_head[s]}} & head_accept);
  end

  // Close the open packet
  assign word_arrives = beat_valid & (stall | (|tail_lane) | has_first);
  assign close_power = open & close_open;
  assign close_gap = open & (gap == 8'(GAP_LIMIT - 1)) & ~word_arrives;
  assign close_first = new_packet & open_active & ~tail_done;
  assign closing = close_power | close_gap | close_first | (consume & tail_done);
  assign truncating = close_power | close_gap | close_first;

  for (genvar s = 0; s < 4; s++) begin : gen_truncate
    assign truncate[s] = truncating & ~open_bypass & (open_slice == 2'(s));
  end

  assign truncate_entry = open_entry;
  assign close_valid = closing & open_bypass;
  assign close_tag = open_tag;
  assign close_length = open_length;

  assign close_truncated = truncating;
  assign close_sl_range = open_sl_range;
  assign close_format = open_format;

  // Describe the new packet
  assign tag_alloc = new_packet;
  assign packet_tag = next_tag;
  assign packet_length = length;
  assign packet_sl = segments_left;

  assign packet_sl_range = (segments_left >= length) & (segments_left != 8'd0);
  assign packet_format = multi_first;

  assign bypass_valid = new_packet & ~classify & head_done;

  // Track the open packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_bypass <= 1'b0;
      open_slice <= '0;
      open_entry <= '0;
      open_remaining <= '0;
      open_tag <= '0;
      open_length <= '0;
      open_sl_range <= 1'b0;
      open_format <= 1'b0;
      gap <= '0;
    end else if (new_packet && !head_done) begin
      open <= 1'b1;
      open_bypass <= ~classify;
      open_slice <= chosen;
      open_entry <= queue_entry[chosen];
      open_remaining <= length_words - 9'(head_count);
      open_tag <= next_tag;
      open_length <= length;
      open_sl_range <= packet_sl_range;
      open_format <= packet_format;
      gap <= '0;
    end else if (closing) begin
      open <= 1'b0;
    end else if (open) begin
      if (consume && tail_count != 3'd0) begin
        open_remaining <= open_remaining - 9'(tail_count);
        gap <= '0;
      end else if (!word_arrives) begin
        gap <= gap + 8'd1;
      end
    end
  end

  // Allocate tags and turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= '0;
      turn <= '0;
    end else begin
      if (new_packet) begin
        next_tag <= next_tag + TAG_BITS'(1);
      end
      if (|take_head) begin
        turn <= chosen + 2'd1;
      end
    end
  end

  // Count the elements committed to each slice and not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= '0;
    end else if (rail_fail) begin
      load <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        load[s] <= load[s] - 12'(load_sent[s]) + (take_head[s] ? 12'(length_words) : 12'd0);
      end
    end
  end

  // Report discarded words
  assign packet_open = open;
  assign error_stray = consume & ((|(tail_lane & ~tail_accept)) | (|(head_lane & ~head_accept)));
  assign error_format = consume & multi_first;

endmodule
