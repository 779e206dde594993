// Element buffer of one slice
module acl_elem_buffer #(
  parameter int ROWS = 7,
  parameter int BEATS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             test_enable,

  // Beat lanes and the lanes this slice takes
  input  logic [3:0][63:0] lane_element,
  input  logic [3:0]       lane_first,
  input  logic [3:0]       lane_write,
  input  logic             beat_write,

  // Counts kept by the dispatcher, which include the read of the cycle
  // before, and that read with its lane
  input  logic [3:0][2:0]  bank_used,
  input  logic [3:0]       beat_used,
  output logic             popped,
  output logic [3:0]       popped_lane,
  output logic             popped_last,

  // Oldest element, read here on the link's offer
  input  logic             take_first,
  input  logic             take_element,
  output logic             head_valid,
  output logic             head_first,
  output logic [63:0]      head_element,
  output logic             pop,
  output logic             empty
);

  // Lane i of every beat goes to bank i, so a beat writes each bank once and
  // no word moves between lanes. A queue of lane masks, one per beat, gives
  // the read order back.
  logic [3:0][ROWS-1:0][64:0] entry;
  logic [3:0][ROWS-1:0]       entry_clk;
  logic [3:0][ROWS-1:0]       write_select;
  logic [3:0][ROWS-1:0]       read_select;
  logic [3:0][2:0]            count;
  logic [3:0]                 bank_first;
  logic [3:0]                 bank_first_next;
  logic [3:0][63:0]           bank_head;
  logic [3:0]                 bank_pop;

  logic [BEATS-1:0][3:0]      mask;
  logic [2:0]                 mask_write;
  logic [2:0]                 mask_read;
  logic [3:0]                 mask_count;
  logic [3:0]                 remaining;
  logic [3:0]                 remaining_next;
  logic [3:0]                 following;
  logic [3:0]                 lane;
  logic                       last_lane;
  logic                       beat_push;
  logic                       beat_pop;
  logic [63:0]                head;

  // Write each bank on per-entry gated clocks
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    for (genvar r = 0; r < ROWS; r++) begin : gen_entry
      logic [64:0] stored;

      clk_gate u_gate (
        .clk(clk),
        .enable(lane_write[b] & write_select[b][r]),
        .test_enable(test_enable),
        .gated_clk(entry_clk[b][r])
      );

      always_ff @(posedge entry_clk[b][r]) begin
        stored <= {lane_first[b], lane_element[b]};
      end

      assign entry[b][r] = stored;
    end

    // Take the bank's count from the dispatcher's, less the read it has
    // not seen yet
    assign bank_pop[b] = pop & lane[b];
    assign count[b] = bank_used[b] - 3'(popped & popped_lane[b]);

    // Keep the first flag of the bank's oldest entry in a register
    // The pop decision reads this flag, not the entry array, which is
    // spread over the bank. A write into an empty bank, or behind the
    // only entry as it leaves, passes its flag straight in.
    always_comb begin
      logic following_first;

      following_first = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        following_first |= read_select[b][(r + ROWS - 1) % ROWS] & entry[b][r][64];
      end
      if (count[b] == 3'd0 || (bank_pop[b] && count[b] == 3'd1)) begin
        bank_first_next[b] = lane_first[b];
      end else if (bank_pop[b]) begin
        bank_first_next[b] = following_first;
      end else begin
        bank_first_next[b] = bank_first[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_first[b] <= bank_first_next[b];
    end

    // Step the one-hot row pointers
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_select[b] <= ROWS'(1);
        read_select[b] <= ROWS'(1);
      end else begin
        if (lane_write[b]) begin
          write_select[b] <= {write_select[b][ROWS-2:0], write_select[b][ROWS-1]};
        end
        if (bank_pop[b]) begin
          read_select[b] <= {read_select[b][ROWS-2:0], read_select[b][ROWS-1]};
        end
      end
    end

    // Read the bank's oldest entry
    always_comb begin
      bank_head[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        bank_head[b] |= {64{read_select[b][r]}} & entry[b][r][63:0];
      end
    end
  end

  // Queue the lane mask of every beat this slice takes
  assign beat_push = beat_write;

  always_ff @(posedge clk) begin
    if (beat_push) begin
      mask[mask_write] <= lane_write;
    end
  end

  // Keep the head beat's lanes not yet sent in a register
  // The lowest of them is read next. When the head beat leaves, the next
  // beat's mask comes from the queue, or from this cycle's write when the
  // queue holds no other beat.
  assign lane = remaining & ~(remaining - 4'd1);
  assign last_lane = remaining == lane;
  assign head_valid = |remaining;
  assign beat_pop = pop & last_lane;
  assign mask_count = beat_used - 4'(popped & popped_last);
  assign following = (mask_count > 4'd1) ? mask[mask_read + 3'd1] : lane_write;

  always_comb begin
    if (!head_valid || beat_pop) begin
      remaining_next = following;
    end else if (pop) begin
      remaining_next = remaining & ~lane;
    end else begin
      remaining_next = remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      mask_write <= '0;
      mask_read <= '0;
      remaining <= '0;
      popped <= 1'b0;
    end else begin
      mask_write <= mask_write + 3'(beat_push);
      mask_read <= mask_read + 3'(beat_pop);
      remaining <= remaining_next;
      popped <= pop;
    end
  end

  // Take the lowest lane of the head beat not yet sent
  always_comb begin
    head = '0;
    for (int b = 0; b < 4; b++) begin
      head |= {64{lane[b]}} & bank_head[b];
    end
  end

  assign head_first = |(lane & bank_first);

  // Read the head when the link takes its kind of word
  // The link offers both outcomes, so the pop stays next to the state it
  // steps.
  assign pop = head_valid & (head_first ? take_first : take_element);

  // Report the lane of every read
  // The pop itself goes straight to a flop, and the lane, known early, is
  // kept beside it.
  always_ff @(posedge clk) begin
    popped_lane <= lane;
    popped_last <= last_lane;
  end
  assign head_element = head;
  assign empty = ~head_valid;

endmodule
