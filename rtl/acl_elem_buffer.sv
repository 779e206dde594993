// Element buffer of one slice
module acl_elem_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             test_enable,

  // Beat lanes and the lanes this slice takes
  input  logic [3:0][63:0] lane_element,
  input  logic [3:0]       lane_first,
  input  logic [3:0]       lane_write,

  // Room in each lane bank and in the beat queue
  output logic [3:0]       bank_room,
  output logic             beat_room,

  // Oldest element
  output logic             head_valid,
  output logic             head_first,
  output logic [63:0]      head_element,
  input  logic             pop,
  output logic             empty
);

  // Lane i of every beat goes to bank i, so a beat writes each bank once and
  // no word moves between lanes. A queue of lane masks, one per beat, gives
  // the read order back.
  localparam int ROWS = 7;
  localparam int BEATS = 8;

  logic [3:0][ROWS-1:0][64:0] entry;
  logic [3:0][ROWS-1:0]       entry_clk;
  logic [3:0][ROWS-1:0]       write_select;
  logic [3:0][ROWS-1:0]       read_select;
  logic [3:0][2:0]            count;
  logic [3:0][64:0]           bank_head;

  logic [BEATS-1:0][3:0]      mask;
  logic [2:0]                 mask_write;
  logic [2:0]                 mask_read;
  logic [3:0]                 mask_count;
  logic [3:0]                 head_mask;
  logic [3:0]                 taken;
  logic [3:0]                 remaining;
  logic [3:0]                 lane;
  logic                       beat_push;
  logic                       beat_pop;
  logic [64:0]                head;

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

    // Step the one-hot row pointers and the bank count
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_select[b] <= ROWS'(1);
        read_select[b] <= ROWS'(1);
        count[b] <= '0;
        bank_room[b] <= 1'b1;
      end else begin
        if (lane_write[b]) begin
          write_select[b] <= {write_select[b][ROWS-2:0], write_select[b][ROWS-1]};
        end
        if (pop && lane[b]) begin
          read_select[b] <= {read_select[b][ROWS-2:0], read_select[b][ROWS-1]};
        end
        count[b] <= count[b] + 3'(lane_write[b]) - 3'(pop & lane[b]);
        bank_room[b] <= (count[b] + 3'(lane_write[b]) - 3'(pop & lane[b])) != 3'(ROWS);
      end
    end

    // Read the bank's oldest entry
    always_comb begin
      bank_head[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        bank_head[b] |= {65{read_select[b][r]}} & entry[b][r];
      end
    end
  end

  // Queue the lane mask of every beat this slice takes
  assign beat_push = |lane_write;
  assign head_mask = mask[mask_read];
  assign remaining = head_mask & ~taken;
  assign lane = remaining & ~(remaining - 4'd1);
  assign beat_pop = pop & (remaining == lane);

  always_ff @(posedge clk) begin
    if (beat_push) begin
      mask[mask_write] <= lane_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      mask_write <= '0;
      mask_read <= '0;
      mask_count <= '0;
      taken <= '0;
      beat_room <= 1'b1;
    end else begin
      mask_write <= mask_write + 3'(beat_push);
      mask_read <= mask_read + 3'(beat_pop);
      mask_count <= mask_count + 4'(beat_push) - 4'(beat_pop);
      beat_room <= (mask_count + 4'(beat_push) - 4'(beat_pop)) != 4'(BEATS);
      if (beat_pop) begin
        taken <= '0;
      end else if (pop) begin
        taken <= taken | lane;
      end
    end
  end

  // Take the lowest lane of the head beat not yet sent
  always_comb begin
    head = '0;
    for (int b = 0; b < 4; b++) begin
      head |= {65{lane[b]}} & bank_head[b];
    end
  end

  assign head_valid = mask_count != 4'd0;
  assign head_first = head[64];
  assign head_element = head[63:0];
  assign empty = ~head_valid;

endmodule
