// Packet dispatcher
module acl_dispatch
  import acl_pkg::*;
#(
  parameter int BYPASS_ENTRIES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // Decoded beat from the ingress register
  input  logic                beat_valid,
  input  logic                beat_start,
  input  logic                beat_format,
  input  logic [3:0]          beat_first,
  input  logic [3:0]          beat_tail,
  input  logic [3:0]          beat_head,
  input  logic [7:0]          beat_length,
  input  logic [7:0]          beat_sl,
  output logic                consume,
  input  logic                ingress_empty,
  input  logic                word_taken,
  input  logic                ready_idle,

  // Mode, straight from the north pocket's flops
  input  logic                classify_enable,
  input  logic                slices_on,
  input  logic                slice_reset,
  input  logic                bist_busy,
  input  logic                close_open,
  input  logic                rail_fail,

  // Slice returns after the clamps, and their top registers
  input  logic [3:0]          ready_return,
  input  logic [3:0]          consumed_return,
  output logic [3:0]          slices_ready,

  // Releases from the east band, each from a flop there
  input  logic [3:0]          pop_return,
  input  logic                bypass_pop_return,
  input  logic                tag_return,

  // Table command, a request pulse from the east band and its answer
  input  logic                command_request,
  input  logic                command_write,
  input  logic [1:0]          command_slice,
  output logic                command_sent,
  output logic                command_taken,

  // Beat link fields, registered by the link
  output logic [3:0][3:0]     link_mask,
  output logic [3:0]          link_first,
  output logic [1:0]          link_cmd,
  output logic [1:0]          link_lane,
  output logic [3:0]          link_select,

  // Packet queue writes and the new packet, registered for the east band
  output logic [3:0]          push,
  output logic [TAG_BITS-1:0] push_tag,
  output logic [7:0]          push_length,
  output logic                push_sl_range,
  output logic                push_format,
  output logic [3:0]          push_truncate,
  output logic [2:0]          push_truncate_entry,

  // Bypass verdicts, the open packet and a new packet, registered
  output logic                close_valid,
  output logic [TAG_BITS-1:0] close_tag,
  output logic [7:0]          close_length,
  output logic                close_truncated,
  output logic                close_sl_range,
  output logic                close_format,
  output logic                bypass_valid,

  // Status, registered for the north pocket
  output logic                queues_idle,
  output logic                west_idle,
  output logic                error_stray,
  output logic                error_format
);

  function automatic int count_width(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  // Count the set lanes of a beat as a thermometer
  function automatic logic [3:0] at_least(input logic [3:0] lanes);
    logic [3:0] least;
    least[0] = |lanes;
    least[1] = (lanes[0] & (|lanes[3:1])) | (lanes[1] & (|lanes[3:2])) | (lanes[2] & lanes[3]);
    least[2] = (lanes[0] & lanes[1] & (lanes[2] | lanes[3])) | (lanes[2] & lanes[3] & (lanes[0] | lanes[1]));
    least[3] = &lanes;
    return least;
  endfunction

  // Turn a thermometer into a one-hot count, and add one to a one-hot
  function automatic logic [4:0] one_hot(input logic [3:0] more);
    return {more[3], more[2:0] & ~more[3:1], ~more[0]};
  endfunction

  function automatic logic [4:0] one_more(input logic [4:0] lanes, input logic add);
    return add ? {lanes[3:0], 1'b0} : lanes;
  endfunction

  // Turn a one-hot of 0 to 4 into one of -4 to 4, and negate one
  function automatic logic [8:0] signed_lanes(input logic [4:0] lanes);
    return {lanes, 4'd0};
  endfunction

  function automatic logic [8:0] negate(input logic [8:0] move);
    logic [8:0] mirrored;
    for (int i = 0; i < 9; i++) begin
      mirrored[i] = move[8 - i];
    end
    return mirrored;
  endfunction

  // Entry count of a slice, and the count that still takes a beat and a close
  localparam int COUNT_BITS = count_width(ELEMENT_ENTRIES);
  localparam int ROOM_LIMIT = ELEMENT_ENTRIES - 5;

  // Pick the count for a one-hot lane count, the plain count when no lane
  // is set
  function automatic logic [COUNT_BITS-1:0] pick_count(input logic [4:0] lanes, input logic [4:0][COUNT_BITS-1:0] counts);
    logic [COUNT_BITS-1:0] picked;
    picked = {COUNT_BITS{~|lanes[4:1]}} & counts[0];
    for (int v = 1; v < 5; v++) begin
      picked |= {COUNT_BITS{lanes[v]}} & counts[v];
    end
    return picked;
  endfunction

  // Packet queue depth, reorder tags and the merge's bypass queue
  localparam int QUEUE_DEPTH = 8;
  localparam int TAGS = 1 << TAG_BITS;
  localparam int BYPASS_BITS = count_width(BYPASS_ENTRIES);

  // Controls of the north pocket, registered here
  logic                close_seen;
  logic                rail_seen;
  logic                reset_seen;
  logic                enable_seen;
  logic                on_seen;
  logic                bist_seen;
  logic                request_seen;
  logic                write_seen;
  logic [1:0]          slice_seen;

  // Packet and verdicts of the cycle, before their registers
  logic [3:0]          take_head;
  logic [3:0]          truncate;
  logic [2:0]          truncate_entry;
  logic                tag_alloc;
  logic [TAG_BITS-1:0] packet_tag;
  logic [7:0]          packet_length;
  logic                packet_sl_range;
  logic                packet_format;
  logic                close_due;
  logic                bypass_due;

  // Credits, tags and bypass entries, counted here
  logic [3:0][3:0]         credit_count;
  logic [3:0]              credit_ok;
  logic [3:0][2:0]         queue_entry;
  logic [3:0]              pop_seen;
  logic [TAG_BITS:0]       tag_count;
  logic                    tag_ok;
  logic                    tag_seen;
  logic [BYPASS_BITS-1:0]  bypass_count;
  logic                    bypass_room;
  logic                    bypass_pop_seen;

  // Open packet
  logic                open;
  logic                open_bypass;
  logic [3:0]          open_slice;
  logic [2:0]          open_entry;
  logic [8:0]          open_remaining;
  logic [4:0]          open_above;
  logic [TAG_BITS-1:0] open_tag;
  logic [7:0]          open_length;
  logic                open_sl_range;
  logic                open_format;
  logic [7:0]          gap;
  logic                gap_last;
  logic                gap_due;
  logic                gap_held;
  logic [8:0]          remaining_next;

  logic [TAG_BITS-1:0] next_tag;
  logic [1:0]          turn;
  logic [1:0]          turn_next;
  logic [5:0]          pair_order;
  logic [5:0]          pair_order_next;
  logic [3:0][3:0]     prefer;

  // Beat decode
  logic [3:0][2:0] tail_position;
  logic [3:0][2:0] head_position;
  logic [2:0] tail_avail;
  logic [2:0] head_avail;
  logic [3:0] tail_accept;
  logic [3:0] head_accept;
  logic [3:0] tail_least;
  logic [3:0] head_least;
  logic [3:0] tail_more;
  logic [3:0] head_more;
  logic [2:0] tail_count;
  logic [2:0] head_count;
  logic [8:0] length_words;

  // Lanes a slice may take, one-hot
  logic [4:0] tail_lanes;
  logic [4:0] head_lanes;
  logic [4:0] both_lanes;
  logic [4:0] pass_lanes;
  logic [4:0] stay_lanes;
  logic [8:0] lead_lanes;

  // Events
  logic       open_active;
  logic       tail_done;
  logic       head_done;
  logic       tail_cut;
  logic       tail_write;
  logic       tail_send;
  logic       mode_ok;
  logic       classify;
  logic       tail_room;
  logic       hold_common;
  logic       hold;
  logic       stall;
  logic       consume_plain;
  logic       command_pending;
  logic       command_go;
  logic       close_now;
  logic       close_power;
  logic       close_gap;
  logic       close_first;
  logic       close_plain;
  logic       closing;
  logic       truncating;
  logic       new_packet;
  logic       head_go;
  logic       opening;
  logic [3:0] close_marker;

  // Entry counts
  logic                       count_clear;
  logic [3:0]                 consumed;
  logic [3:0][COUNT_BITS-1:0] count;
  logic [3:0][COUNT_BITS-1:0] count_next;
  logic [3:0]                 room;
  logic [3:0]                 room_next;
  logic [3:0][4:0]            stay_part;
  logic [3:0][4:0]            pass_part;
  logic [3:0][4:0]            take_part;

  // Slice choice
  logic [3:0] eligible;
  logic [3:0] wins;
  logic [1:0] chosen;
  logic [2:0] chosen_entry;

  // Register the slice returns
  // The consumed pulse enters the count only from this flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_ready <= '0;
      consumed <= '0;
    end else begin
      slices_ready <= ready_return;
      consumed <= consumed_return;
    end
  end

  // Register the controls of the north pocket and the east band's releases
  // Every control from the north arrives a cycle late and together, so the
  // dispatcher sees the same order of events as the controllers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_seen <= 1'b0;
      rail_seen <= 1'b0;
      reset_seen <= 1'b1;
      enable_seen <= 1'b0;
      on_seen <= 1'b0;
      bist_seen <= 1'b0;
      request_seen <= 1'b0;
      pop_seen <= '0;
      bypass_pop_seen <= 1'b0;
      tag_seen <= 1'b0;
    end else begin
      close_seen <= close_open;
      rail_seen <= rail_fail;
      reset_seen <= slice_reset;
      enable_seen <= classify_enable;
      on_seen <= slices_on;
      bist_seen <= bist_busy;
      request_seen <= command_request;
      pop_seen <= pop_return;
      bypass_pop_seen <= bypass_pop_return;
      tag_seen <= tag_return;
    end
  end

  // Copy the held command fields
  always_ff @(posedge clk) begin
    write_seen <= command_write;
    slice_seen <= command_slice;
  end

  // Rank the words of the open packet and of the new one
  always_comb begin
    tail_avail = '0;
    head_avail = '0;
    for (int i = 0; i < 4; i++) begin
      tail_position[i] = tail_avail;
      head_position[i] = head_avail;
      tail_avail = tail_avail + {2'd0, beat_tail[i]};
      head_avail = head_avail + {2'd0, beat_head[i]};
    end
  end

  // Power-off and a BIST start close the open packet ahead of the beat
  // While BIST runs, the close stays in force: the ingress still takes
  // beats until in_tready falls, and a packet that opens from them is
  // closed in the next cycle; its later words, held by the ingress or
  // arriving after the run, are discarded.
  assign close_now = close_seen | bist_seen;
  assign open_active = open & ~close_now;

  // Take the tail words the open packet still expects
  // open_above[k] holds open_remaining > k, so no wide compare meets the beat.
  for (genvar i = 0; i < 4; i++) begin : gen_accept
    assign tail_accept[i] = beat_tail[i] & open_active & open_above[tail_position[i]];
    assign head_accept[i] = beat_head[i] & (8'(head_position[i]) <= beat_length);
  end

  assign tail_done = open_active & ~|(one_hot(tail_least) & open_above);
  assign head_done = beat_start & (8'(head_avail) > beat_length);
  assign length_words = {1'b0, beat_length} + 9'd1;

  // Count the words taken from thermometers, which stay shallow
  // tail_least[k] holds that the beat has more than k tail words.
  assign tail_least = at_least(beat_tail);
  assign head_least = at_least(beat_head);

  for (genvar k = 0; k < 4; k++) begin : gen_more
    assign tail_more[k] = open_active & tail_least[k] & open_above[k];
    if (k == 0) begin : gen_first
      assign head_more[k] = head_least[k];
    end else begin : gen_next
      assign head_more[k] = head_least[k] & (beat_length >= 8'(k));
    end
  end

  assign tail_count = 3'(tail_more[0]) + 3'(tail_more[1]) + 3'(tail_more[2]) + 3'(tail_more[3]);
  assign head_count = 3'(head_more[0]) + 3'(head_more[1]) + 3'(head_more[2]) + 3'(head_more[3]);

  // Register the classify mode, whose sources stand far from the dispatcher
  // Leaving On and a BIST start raise close_open or rail_fail in the same
  // cycle, and those act at once, so the mode is late only to begin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_ok <= 1'b0;
    end else begin
      mode_ok <= enable_seen & on_seen & (&slices_ready) & ~bist_seen;
    end
  end

  assign classify = beat_start & mode_ok & ~close_seen & ~rail_seen;

  // An open packet always expects at least one more word, so every tail
  // lane of the beat has a word it takes.
  assign tail_write = open_active & ~open_bypass & (|beat_tail);

  // Check room from registered flags alone
  // A slice with room takes a whole beat and a close, so the tail and the
  // head need no count of their own, whether they share the slice or not.
  assign eligible = credit_ok & room;
  assign tail_room = ~tail_write | (|(room & open_slice));

  // Hold the beat while a resource is short
  assign hold_common = (~tail_room) | (beat_start & ~tag_ok) | ((beat_start | (open_active & open_bypass)) & ~bypass_room);
  assign hold = hold_common | (classify & ~|eligible);
  assign stall = beat_valid & (hold | command_go | close_gap);
  assign consume = beat_valid & ~stall;

  // Consume as it would be with no slice taking the head
  assign consume_plain = beat_valid & ~classify & ~hold_common & ~command_go & ~close_gap;

  // Pick the least-loaded eligible slice, ties in turn
  // prefer[s][t] is registered, so the choice is two gates over flops.
  for (genvar s = 0; s < 4; s++) begin : gen_wins
    logic [3:0] beaten;

    for (genvar t = 0; t < 4; t++) begin : gen_beaten
      if (t == s) begin : gen_self
        assign beaten[t] = 1'b0;
      end else begin : gen_other
        assign beaten[t] = eligible[t] & ~prefer[s][t];
      end
    end

    assign wins[s] = eligible[s] & ~|beaten;
  end

  assign chosen[0] = wins[1] | wins[3];
  assign chosen[1] = wins[2] | wins[3];

  // Take the head with every hold but the slice's room checked apart
  // A winning slice has room, so the take needs no wait for the stall.
  assign new_packet = consume & beat_start;
  assign head_go = beat_valid & classify & tail_room & tag_ok & bypass_room & ~command_go & ~close_gap;
  assign take_head = wins & {4{head_go}};

  // Close the open packet
  // A gap close holds the beat in the ingress register, which arrived after
  // the timer ran out.
  assign close_power = open & close_now;
  assign close_gap = gap_due & ~gap_held;
  assign tail_cut = open_active & ~open_bypass & ~tail_done;
  assign close_first = new_packet & open_active & ~tail_done;
  assign closing = close_power | close_gap | close_first | (consume & tail_done);
  assign truncating = close_power | close_gap | close_first;
  assign close_plain = close_power | close_gap | (consume_plain & beat_start & tail_cut);

  // Hold the table command from its request pulse until it is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_taken <= 1'b0;
    end else begin
      command_pending <= (command_pending | request_seen) & ~command_go & ~rail_seen;
      command_taken <= command_go;
    end
  end

  // Send a table command in a cycle in which no close can be due
  // The test leaves out the beat, so the command stays off the choice.
  assign command_go = command_pending & ~close_seen & ~gap_due;
  assign command_sent = command_go;

  // Mark the packet queue entry of every close, and send a close marker
  // unless the new packet goes to the same slice, which closes it itself
  for (genvar s = 0; s < 4; s++) begin : gen_truncate
    assign truncate[s] = truncating & open_slice[s];
    assign close_marker[s] = open_slice[s] & (close_power | close_gap | (close_first & ~take_head[s]));
  end

  assign truncate_entry = open_entry;
  assign close_due = closing & open_bypass;

  // Fill the beat link
  // The close takes effect at the first word, below which stand the only
  // lanes of the closed packet.
  assign tail_send = consume & tail_write;

  for (genvar s = 0; s < 4; s++) begin : gen_mask
    assign link_mask[s] = ({4{take_head[s]}} & head_accept) | ({4{tail_send & open_slice[s]}} & tail_accept);
  end

  assign link_first = beat_first & {4{|take_head}};
  assign link_lane[0] = beat_first[1] | beat_first[3];
  assign link_lane[1] = beat_first[2] | beat_first[3];
  assign link_select = close_marker | ({4{command_go & ~write_seen}} & (4'(1) << slice_seen));

  always_comb begin
    if (|close_marker) begin
      link_cmd = LINK_CLOSE;
    end else if (command_go) begin
      link_cmd = write_seen ? LINK_WRITE : LINK_READ;
    end else begin
      link_cmd = LINK_ELEMENT;
    end
  end

  // Describe the new packet
  assign tag_alloc = new_packet;
  assign packet_tag = next_tag;
  assign packet_length = beat_length;

  assign packet_sl_range = (beat_sl >= beat_length) & (beat_sl != 8'd0);
  assign packet_format = beat_format;

  assign bypass_due = new_packet & ~classify & head_done;

  // Track the open packet
  assign opening = new_packet & ~head_done;

  always_comb begin
    remaining_next = open_remaining;
    if (opening) begin
      remaining_next = length_words - 9'(head_count);
    end else if (open && consume) begin
      remaining_next = open_remaining - 9'(tail_count);
    end
  end

  always_comb begin
    chosen_entry = '0;
    for (int s = 0; s < 4; s++) begin
      chosen_entry |= {3{wins[s]}} & queue_entry[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_bypass <= 1'b0;
      open_slice <= '0;
      open_entry <= '0;
      open_remaining <= '0;
      open_above <= '0;
      open_tag <= '0;
      open_length <= '0;
      open_sl_range <= 1'b0;
      open_format <= 1'b0;
    end else begin
      open_remaining <= remaining_next;
      for (int k = 0; k < 5; k++) begin
        open_above[k] <= remaining_next > 9'(k);
      end
      if (opening) begin
        open <= 1'b1;
        open_bypass <= ~classify;
        open_slice <= take_head;
        open_entry <= chosen_entry;
        open_tag <= next_tag;
        open_length <= beat_length;
        open_sl_range <= packet_sl_range;
        open_format <= packet_format;
      end else if (closing) begin
        open <= 1'b0;
        open_slice <= '0;
      end
    end
  end

  // Count the cycles in which in_tready is high and no word arrives
  // The ingress reports each port cycle one cycle late, with the beat that
  // it took, so the timer counts the cycles as the pins see them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
      gap_last <= 1'b0;
    end else if (word_taken) begin
      gap <= '0;
      gap_last <= 1'b0;
    end else if (ready_idle && !gap_last) begin
      gap <= gap + 8'd1;
      gap_last <= gap == 8'(GAP_LIMIT - 2);
    end
  end

  // Mark the open packet due for a gap close at the last counted cycle
  // A beat that the ingress register holds then was taken before it and
  // still belongs to the packet, so the close waits until it is consumed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_due <= 1'b0;
      gap_held <= 1'b0;
    end else if (!open || closing) begin
      gap_due <= 1'b0;
      gap_held <= 1'b0;
    end else if (!gap_due) begin
      gap_due <= gap_last & ready_idle;
      gap_held <= gap_last & ready_idle & beat_valid & ~consume;
    end else begin
      gap_held <= gap_held & ~consume;
    end
  end

  // Allocate tags and turns
  assign turn_next = (|take_head) ? chosen + 2'd1 : turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= '0;
      turn <= '0;
    end else begin
      if (new_packet) begin
        next_tag <= next_tag + TAG_BITS'(1);
      end
      turn <= turn_next;
    end
  end

  // Form the lanes a slice may take, one-hot
  // The open packet's slice takes its tail, and a close marker when the
  // first word goes elsewhere. The chosen slice takes the head.
  assign tail_lanes = one_hot(tail_more);
  assign head_lanes = one_hot(head_more);
  assign pass_lanes = one_more(tail_lanes, tail_cut);
  assign stay_lanes = one_more(consume_plain ? tail_lanes : 5'd1, close_plain);

  always_comb begin
    both_lanes = '0;
    lead_lanes = '0;
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        if (a + b < 5) begin
          both_lanes[a + b] |= tail_lanes[a] & head_lanes[b];
        end
        lead_lanes[4 + a - b] |= head_lanes[a] & pass_lanes[b];
      end
    end
  end

  // Count the entries of each slice's element buffer
  // The count includes the entries in flight both ways, so no buffer can
  // overflow. The next count and room are formed for every take, and the
  // take only selects. Each count is picked by its take's one-hot lanes
  // from the counts after 0 to 4 entries, which are formed from registers.
  assign count_clear = rail_seen | reset_seen;

  for (genvar s = 0; s < 4; s++) begin : gen_count
    logic [COUNT_BITS-1:0]      base;
    logic [4:0][COUNT_BITS-1:0] plus;
    logic [COUNT_BITS-1:0]      count_stay;
    logic [COUNT_BITS-1:0]      count_pass;
    logic [COUNT_BITS-1:0]      count_take;
    logic [4:0]                 fits;
    logic                       room_stay;
    logic                       room_pass;
    logic                       room_take;

    assign stay_part[s] = open_slice[s] ? stay_lanes : 5'd1;
    assign pass_part[s] = open_slice[s] ? pass_lanes : 5'd1;
    assign take_part[s] = open_slice[s] ? both_lanes : head_lanes;

    // Find the lane counts that keep room
    for (genvar v = 0; v < 5; v++) begin : gen_fits
      assign fits[v] = 32'(count[s]) <= ROOM_LIMIT - v + 32'(consumed[s]);
    end

    assign room_stay = |(stay_part[s] & fits);
    assign room_pass = |(pass_part[s] & fits);
    assign room_take = |(take_part[s] & fits);

    // Form the count after each lane count
    assign base = count[s] - COUNT_BITS'(consumed[s]);

    for (genvar v = 0; v < 5; v++) begin : gen_plus
      assign plus[v] = base + COUNT_BITS'(v);
    end

    assign count_stay = pick_count(stay_part[s], plus);
    assign count_pass = pick_count(pass_part[s], plus);
    assign count_take = pick_count(take_part[s], plus);

    assign count_next[s] = count_clear ? '0 : take_head[s] ? count_take : (|take_head) ? count_pass : count_stay;
    assign room_next[s] = count_clear | (take_head[s] ? room_take : (|take_head) ? room_pass : room_stay);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      room <= '1;
    end else begin
      count <= count_next;
      room <= room_next;
    end
  end

  // Order every pair of slices on their next counts
  // The count difference is compared with every bound at once, and each
  // take's lanes pick one flag, so the take only selects the answer and no
  // compare meets the loop through the beat.
  for (genvar s = 0; s < 4; s++) begin : gen_pair_row
    for (genvar t = 0; t < 4; t++) begin : gen_pair
      if (s < t) begin : gen_upper
        logic signed [COUNT_BITS:0] difference;
        logic [11:0]                below;
        logic [9:0]                 bound;
        logic [8:0]                 move_stay;
        logic [8:0]                 move_own;
        logic [8:0]                 move_other;
        logic [8:0]                 move_third;
        logic                       ahead;
        logic                       stay_answer;
        logic [4:0]                 answer;

        // Flag the difference below each bound from -5 to 6
        assign difference = $signed({1'b0, count[s]}) - $signed({1'b0, count[t]});

        for (genvar k = 0; k < 12; k++) begin : gen_below
          assign below[k] = difference < (COUNT_BITS + 1)'(k - 5);
        end

        // Shift the bounds by the consumed pulses, bound[j] for j - 4
        for (genvar j = 0; j < 10; j++) begin : gen_bound
          assign bound[j] = (consumed[s] & ~consumed[t]) ? below[j + 2] : (consumed[t] & ~consumed[s]) ? below[j] : below[j + 1];
        end

        // Form the move of the difference for each take, one-hot from -4 to 4
        assign move_stay = open_slice[s] ? signed_lanes(stay_lanes) : open_slice[t] ? negate(signed_lanes(stay_lanes)) : 9'(1) << 4;
        assign move_third = open_slice[s] ? signed_lanes(pass_lanes) : open_slice[t] ? negate(signed_lanes(pass_lanes)) : 9'(1) << 4;
        assign move_own = open_slice[s] ? signed_lanes(both_lanes) : open_slice[t] ? lead_lanes : signed_lanes(head_lanes);
        assign move_other = open_slice[s] ? negate(lead_lanes) : open_slice[t] ? negate(signed_lanes(both_lanes)) : negate(signed_lanes(head_lanes));

        // Find the tie winner in the present turn
        assign ahead = 2'(s - turn) < 2'(t - turn);

        // Pick the flag of each take's move, bound[8 - i] or, when slice s
        // wins the tie, bound[9 - i] for a move of i - 4
        always_comb begin
          stay_answer = 1'b0;
          for (int i = 0; i < 9; i++) begin
            stay_answer |= move_stay[i] & (ahead ? bound[9 - i] : bound[8 - i]);
          end
        end

        assign answer[4] = count_clear ? ahead : stay_answer;

        for (genvar c = 0; c < 4; c++) begin : gen_answer
          localparam int AHEAD = int'(2'(s - (c + 1)) < 2'(t - (c + 1)));

          logic [8:0] move;
          logic [8:0] pick;

          if (c == s) begin : gen_own
            assign move = move_own;
          end else if (c == t) begin : gen_other
            assign move = move_other;
          end else begin : gen_third
            assign move = move_third;
          end

          for (genvar i = 0; i < 9; i++) begin : gen_pick
            assign pick[i] = move[i] & bound[8 - i + AHEAD];
          end

          assign answer[c] = |pick;
        end

        // Keep one flop a pair, slice s ahead of slice t when set
        localparam int PAIR = s * (7 - s) / 2 + t - s - 1;

        assign pair_order_next[PAIR] = (|take_head) ? |(answer[3:0] & take_head) : answer[4];
        assign prefer[s][t] = pair_order[PAIR];
        assign prefer[t][s] = ~pair_order[PAIR];
      end
    end
    assign prefer[s][s] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_order <= '1;
    end else begin
      pair_order <= pair_order_next;
    end
  end

  // Count each slice's credits and keep a copy of its queue's write pointer
  // A credit returns with the pop pulse registered in the east band and
  // again here. Both outcomes are formed ahead and the take only selects.
  for (genvar s = 0; s < 4; s++) begin : gen_credit
    logic [3:0] kept;
    logic [3:0] taken;

    assign kept = credit_count[s] - 4'(pop_seen[s]);
    assign taken = kept + 4'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[s] <= '0;
        credit_ok[s] <= 1'b1;
        queue_entry[s] <= '0;
      end else begin
        credit_count[s] <= take_head[s] ? taken : kept;
        credit_ok[s] <= take_head[s] ? taken != 4'(QUEUE_DEPTH) : kept != 4'(QUEUE_DEPTH);
        queue_entry[s] <= queue_entry[s] + 3'(take_head[s]);
      end
    end
  end

  // Count the tags in flight, released by the reorder buffer's issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= '0;
      tag_ok <= 1'b1;
    end else begin
      if (tag_alloc && !tag_seen) begin
        tag_count <= tag_count + 1'b1;
        tag_ok <= tag_count != (TAG_BITS + 1)'(TAGS - 1);
      end else if (tag_seen && !tag_alloc) begin
        tag_count <= tag_count - 1'b1;
        tag_ok <= 1'b1;
      end else begin
        tag_ok <= tag_count != (TAG_BITS + 1)'(TAGS);
      end
    end
  end

  // Count the merge's bypass entries, those on their way included
  // One entry stays spare for a close that comes without a beat.
  always_ff @(posedge clk) begin
    logic [BYPASS_BITS-1:0] bypass_next;
    if (!rst_n) begin
      bypass_count <= '0;
      bypass_room <= 1'b1;
    end else begin
      bypass_next = bypass_count + BYPASS_BITS'(close_due) + BYPASS_BITS'(bypass_due) - BYPASS_BITS'(bypass_pop_seen);
      bypass_count <= bypass_next;
      bypass_room <= bypass_next <= BYPASS_BITS'(BYPASS_ENTRIES - 3);
    end
  end

  // Register the packet queue writes and the bypass verdicts for the east band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= '0;
      push_truncate <= '0;
      close_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      push <= take_head;
      push_truncate <= truncate;
      close_valid <= close_due;
      bypass_valid <= bypass_due;
    end
  end

  always_ff @(posedge clk) begin
    push_tag <= packet_tag;
    push_length <= packet_length;
    push_sl_range <= packet_sl_range;
    push_format <= packet_format;
    push_truncate_entry <= truncate_entry;
    close_tag <= open_tag;
    close_length <= open_length;
    close_truncated <= truncating;
    close_sl_range <= open_sl_range;
    close_format <= open_format;
  end

  // Report idle state and discarded words to the north pocket
  // The queues are idle once every credit is back, which counts a packet
  // on its way to a queue and a pop on its way back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queues_idle <= 1'b1;
      west_idle <= 1'b0;
      error_stray <= 1'b0;
      error_format <= 1'b0;
    end else begin
      queues_idle <= credit_count == '0;
      west_idle <= ingress_empty & ~open & (tag_count == '0);
      error_stray <= consume & ((|(beat_tail & ~tail_accept)) | (|(beat_head & ~head_accept)));
      error_format <= consume & beat_format;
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

  // Check that no count wraps
  // Each count moves by a few steps a cycle, so a wrap in either direction
  // leaves it above its bound.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int s = 0; s < 4; s++) begin
        entry_count_bound: assert (32'(count[s]) <= ELEMENT_ENTRIES);
        credit_count_bound: assert (32'(credit_count[s]) <= QUEUE_DEPTH);
      end
      tag_count_bound: assert (32'(tag_count) <= TAGS);
      bypass_count_bound: assert (32'(bypass_count) <= BYPASS_ENTRIES);
    end
  end

endmodule
