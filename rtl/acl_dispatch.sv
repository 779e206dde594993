// Packet dispatcher
module acl_dispatch
  import acl_pkg::*;
#(
  parameter int BUFFER_ROWS = 7,
  parameter int BUFFER_BEATS = 8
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

  // Mode
  input  logic                classify_enable,
  input  logic                slices_on,
  input  logic [3:0]          slices_ready,
  input  logic                bist_busy,
  input  logic                close_open,
  input  logic                rail_fail,

  // Slice resources
  input  logic [3:0]          credit_ok,
  output logic [3:0][3:0][2:0] bank_used,
  output logic [3:0][3:0]     beat_used,
  input  logic [3:0]          popped,
  input  logic [3:0][3:0]     popped_lane,
  input  logic [3:0]          popped_last,
  input  logic [3:0][2:0]     queue_entry,
  input  logic [3:0][8:0]     load_sent,
  input  logic                tag_ok,
  input  logic                bypass_room,

  // Element buffer writes
  output logic [3:0]          lane_first,
  output logic [3:0][3:0]     lane_write,
  output logic [3:0]          beat_write,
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
  logic [3:0]          open_slice;
  logic [2:0]          open_entry;
  logic [8:0]          open_remaining;
  logic [4:0]          open_above;
  logic [TAG_BITS-1:0] open_tag;
  logic [7:0]          open_length;
  logic                open_sl_range;
  logic                open_format;
  logic [7:0]          gap;
  logic [8:0]          remaining_next;

  logic [TAG_BITS-1:0] next_tag;
  logic [1:0]          turn;
  logic [1:0]          turn_next;
  logic [3:0][11:0]    load;
  logic [3:0][11:0]    base;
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
  logic [2:0] tail_count;
  logic [2:0] head_count;
  logic [8:0] length_words;

  // Events
  logic       open_active;
  logic       tail_done;
  logic       head_done;
  logic       tail_write;
  logic       mode_ok;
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
  logic       head_go;
  logic       opening;

  // Room in the element buffers
  logic [3:0][3:0][2:0] bank_used_next;
  logic [3:0][3:0]      bank_room;
  logic [3:0][3:0]      bank_room_next;
  logic [3:0][3:0]      bank_free;
  logic [3:0][3:0]      bank_popped;
  logic [3:0][3:0]      beat_used_next;
  logic [3:0]           beat_room;
  logic [3:0]           beat_room_next;
  logic [3:0]           beat_free;
  logic [3:0]           beat_popped;

  // Slice choice
  logic [3:0] eligible;
  logic [3:0] tail_fit;
  logic [3:0] wins;
  logic [1:0] chosen;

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

  // Power-off closes the open packet ahead of the beat
  assign open_active = open & ~close_open;

  // Take the tail words the open packet still expects
  // open_above[k] holds open_remaining > k, so no wide compare meets the beat.
  for (genvar i = 0; i < 4; i++) begin : gen_accept
    assign tail_accept[i] = beat_tail[i] & open_active & open_above[tail_position[i]];
    assign head_accept[i] = beat_head[i] & (8'(head_position[i]) <= beat_length);
  end

  assign tail_done = open_active & ~open_above[tail_avail];
  assign head_done = beat_start & (8'(head_avail) > beat_length);
  assign length_words = {1'b0, beat_length} + 9'd1;

  always_comb begin
    tail_count = '0;
    head_count = '0;
    for (int i = 0; i < 4; i++) begin
      tail_count = tail_count + {2'd0, tail_accept[i]};
      head_count = head_count + {2'd0, head_accept[i]};
    end
  end

  // Register the classify mode, whose sources stand far from the dispatcher
  // Leaving On and a BIST start raise close_open or rail_fail in the same
  // cycle, and those act at once, so the mode is late only to begin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_ok <= 1'b0;
    end else begin
      mode_ok <= classify_enable & slices_on & (&slices_ready) & ~bist_busy;
    end
  end

  assign classify = beat_start & mode_ok & ~close_open & ~rail_fail;

  // An open packet always expects at least one more word, so every tail
  // lane of the beat has a word it takes.
  assign tail_write = open_active & ~open_bypass & (|beat_tail);

  // Check room from registered flags alone
  // A beat writes a bank at most once, so one free entry in each bank it
  // may use is enough, whether the tail and the head share the slice or not.
  // The head's lanes are taken before the length check, which can hold a
  // beat with stray words but never drops a word.
  for (genvar s = 0; s < 4; s++) begin : gen_room
    assign eligible[s] = credit_ok[s] & beat_free[s] & (&(bank_free[s] | ~beat_head));
  end

  for (genvar s = 0; s < 4; s++) begin : gen_tail_fit
    assign tail_fit[s] = beat_free[s] & (&(bank_free[s] | ~beat_tail));
  end

  // Keep the open packet's slice one-hot, so no decode meets the room
  assign tail_room = ~tail_write | (|(tail_fit & open_slice));

  // Hold the beat while a resource is short
  assign stall = beat_valid & ((~tail_room) | (beat_start & ~tag_ok) | (classify & ~|eligible) | ((beat_start | (open_active & open_bypass)) & ~bypass_room));
  assign consume = beat_valid & ~stall;

  // Pick the least-loaded eligible slice, ties in turn
  // prefer[s][t] is registered, so the choice is two gates over flops.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wins[s] = eligible[s];
      for (int t = 0; t < 4; t++) begin
        if (t != s) begin
          wins[s] &= ~eligible[t] | prefer[s][t];
        end
      end
    end
  end

  assign chosen[0] = wins[1] | wins[3];
  assign chosen[1] = wins[2] | wins[3];

  // Take the head with every hold but the slice's room checked apart
  // A winning slice has room, so the take needs no wait for the stall.
  assign new_packet = consume & beat_start;
  assign head_go = beat_valid & classify & tail_room & tag_ok & bypass_room;
  assign take_head = wins & {4{head_go}};
  assign lane_first = beat_first;

  // Write the taken lanes, and flag every slice that takes at least one
  // The first tail lane and the first word are always taken.
  for (genvar s = 0; s < 4; s++) begin : gen_take
    logic take_tail;

    assign take_tail = consume & tail_write & open_slice[s];
    assign lane_write[s] = ({4{take_tail}} & tail_accept) | ({4{take_head[s]}} & head_accept);
    assign beat_write[s] = take_tail | take_head[s];
  end

  // Close the open packet
  assign word_arrives = beat_valid & (stall | (|beat_tail) | beat_start);
  assign close_power = open & close_open;
  assign close_gap = open & (gap == 8'(GAP_LIMIT - 1)) & ~word_arrives;
  assign close_first = new_packet & open_active & ~tail_done;
  assign closing = close_power | close_gap | close_first | (consume & tail_done);
  assign truncating = close_power | close_gap | close_first;

  for (genvar s = 0; s < 4; s++) begin : gen_truncate
    assign truncate[s] = truncating & ~open_bypass & open_slice[s];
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
  assign packet_length = beat_length;
  assign packet_sl = beat_sl;

  assign packet_sl_range = (beat_sl >= beat_length) & (beat_sl != 8'd0);
  assign packet_format = beat_format;

  assign bypass_valid = new_packet & ~classify & head_done;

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
      gap <= '0;
    end else begin
      open_remaining <= remaining_next;
      for (int k = 0; k < 5; k++) begin
        open_above[k] <= remaining_next > 9'(k);
      end
      if (opening) begin
        open <= 1'b1;
        open_bypass <= ~classify;
        open_slice <= wins;
        open_entry <= queue_entry[chosen];
        open_tag <= next_tag;
        open_length <= beat_length;
        open_sl_range <= packet_sl_range;
        open_format <= packet_format;
        gap <= '0;
      end else if (closing) begin
        open <= 1'b0;
      end else if (open) begin
        if (consume && tail_count != 3'd0) begin
          gap <= '0;
        end else if (!word_arrives) begin
          gap <= gap + 8'd1;
        end
      end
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

  // Count the elements committed to each slice and not yet sent
  for (genvar s = 0; s < 4; s++) begin : gen_base
    assign base[s] = load[s] - 12'(load_sent[s]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rail_fail) begin
      load <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        load[s] <= base[s] + (take_head[s] ? 12'(length_words) : 12'd0);
      end
    end
  end

  // Order every pair of slices for the next cycle
  // Each pair is compared for no take, a take by either one of the pair,
  // and each other slice's take, which moves only the turn; the take then
  // selects the answer, so the compare stays off the loop through the beat.
  for (genvar s = 0; s < 4; s++) begin : gen_pair_row
    for (genvar t = 0; t < 4; t++) begin : gen_pair
      if (s < t) begin : gen_upper
        logic signed [13:0] difference;
        logic               less;
        logic               equal;
        logic               less_s;
        logic               equal_s;
        logic               less_t;
        logic               equal_t;
        logic [4:0]         ahead;
        logic [4:0]         answer;

        assign difference = 14'(base[s]) - 14'(base[t]);
        assign less = difference < 0;
        assign equal = difference == 0;
        assign less_s = difference < -$signed({5'd0, length_words});
        assign equal_s = difference == -$signed({5'd0, length_words});
        assign less_t = difference < $signed({5'd0, length_words});
        assign equal_t = difference == $signed({5'd0, length_words});

        // Find the tie winner for each turn after a take by slice c
        for (genvar c = 0; c < 4; c++) begin : gen_turn
          assign ahead[c] = 2'(s - (c + 1)) < 2'(t - (c + 1));
        end
        assign ahead[4] = 2'(s - turn) < 2'(t - turn);

        // Select the answer by the take
        assign answer[4] = rail_fail ? ahead[4] : less | (equal & ahead[4]);
        for (genvar c = 0; c < 4; c++) begin : gen_answer
          if (c == s) begin : gen_own
            assign answer[c] = less_s | (equal_s & ahead[c]);
          end else if (c == t) begin : gen_other
            assign answer[c] = less_t | (equal_t & ahead[c]);
          end else begin : gen_third
            assign answer[c] = less | (equal & ahead[c]);
          end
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

  // Count the element buffers' entries here, next to the choice
  // The buffers report their reads a cycle late, so each count can be one
  // above the buffer's own. A full count with a read reported still has
  // room, which keeps the room exact. Each flag is formed for every
  // outcome from the count, and this cycle's writes only select one.
  for (genvar s = 0; s < 4; s++) begin : gen_popped
    assign bank_popped[s] = {4{popped[s]}} & popped_lane[s];
    assign beat_popped[s] = popped[s] & popped_last[s];
  end

  assign bank_free = bank_room | bank_popped;
  assign beat_free = beat_room | beat_popped;

  for (genvar s = 0; s < 4; s++) begin : gen_used
    for (genvar b = 0; b < 4; b++) begin : gen_bank
      always_comb begin
        if (lane_write[s][b] && !bank_popped[s][b]) begin
          bank_used_next[s][b] = bank_used[s][b] + 3'd1;
          bank_room_next[s][b] = bank_used[s][b] < 3'(BUFFER_ROWS - 1);
        end else if (bank_popped[s][b] && !lane_write[s][b]) begin
          bank_used_next[s][b] = bank_used[s][b] - 3'd1;
          bank_room_next[s][b] = 1'b1;
        end else begin
          bank_used_next[s][b] = bank_used[s][b];
          bank_room_next[s][b] = bank_used[s][b] != 3'(BUFFER_ROWS);
        end
      end
    end

    always_comb begin
      if (beat_write[s] && !beat_popped[s]) begin
        beat_used_next[s] = beat_used[s] + 4'd1;
        beat_room_next[s] = beat_used[s] < 4'(BUFFER_BEATS - 1);
      end else if (beat_popped[s] && !beat_write[s]) begin
        beat_used_next[s] = beat_used[s] - 4'd1;
        beat_room_next[s] = 1'b1;
      end else begin
        beat_used_next[s] = beat_used[s];
        beat_room_next[s] = beat_used[s] != 4'(BUFFER_BEATS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rail_fail) begin
      bank_used <= '0;
      bank_room <= '1;
      beat_used <= '0;
      beat_room <= '1;
    end else begin
      bank_used <= bank_used_next;
      bank_room <= bank_room_next;
      beat_used <= beat_used_next;
      beat_room <= beat_room_next;
    end
  end

  // Report discarded words
  assign packet_open = open;
  assign error_stray = consume & ((|(beat_tail & ~tail_accept)) | (|(beat_head & ~head_accept)));
  assign error_format = consume & beat_format;

endmodule
