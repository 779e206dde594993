// Slice element buffer
module slice_buffer
  import acl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Input register lanes and the close marker
  input  logic [3:0][63:0] lane_data,
  input  logic [3:0]       lane_first,
  input  logic [3:0]       lane_mask,
  input  logic             close,
  input  logic [1:0]       close_lane,

  // Oldest item, taken on take
  input  logic             take,
  output logic             head_valid,
  output logic             head_first,
  output logic             head_close,
  output logic [63:0]      head_data
);

  localparam int ROWS = ELEMENT_ENTRIES / 4;
  localparam int COUNT_BITS = $clog2(ELEMENT_ENTRIES + 1);

  // Item k of the stream goes to bank k mod 4, row (k / 4) mod ROWS. One row
  // pointer serves all banks: a bank below the bank pointer is already one
  // row further on.
  logic [3:0][3:0]       lane_position;
  logic [3:0]            close_ahead;
  logic [3:0]            close_position;
  logic [2:0]            items;
  logic                  arriving;
  logic [1:0]            item_first;
  logic [1:0]            item_close;

  logic [3:0]            write_bank;
  logic [ROWS-1:0]       write_row;
  logic [3:0]            write_behind;
  logic [1:0]            write_base;
  logic                  write_wrap;
  logic [3:0][3:0]       lane_bank;
  logic [3:0]            close_bank;
  logic [3:0]            bank_write;
  logic [3:0][65:0]      bank_item;

  logic [3:0][ROWS-1:0][65:0] entry;

  logic [3:0]            read_bank;
  logic [ROWS-1:0]       read_row;
  logic [3:0]            read_behind;
  logic [3:0][65:0]      bank_head;
  logic [63:0]           stored_data;
  logic [1:0]            following_flags;
  logic [63:0]           bypass_data;

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_arrived;
  logic [COUNT_BITS-1:0] count_next;
  logic                  empty;
  logic                  single;
  logic                  empty_next;
  logic                  single_next;
  logic                  stored_first;
  logic                  stored_close;
  logic                  refill;
  logic                  refill_index;

  // Place the items in stream order
  // The close marker comes before the lane that close_lane names. Each
  // position is counted from the lanes below it rather than carried from
  // lane to lane, which keeps the take decision shallow.
  always_comb begin
    logic [1:0] position;

    for (int i = 0; i < 4; i++) begin
      close_ahead[i] = close & (close_lane <= 2'(i));
      position = 2'(close_ahead[i]);
      for (int k = 0; k < i; k++) begin
        position = position + 2'(lane_mask[k]);
      end
      lane_position[i] = lane_mask[i] ? 4'b0001 << position : 4'b0000;
    end

    position = '0;
    for (int k = 0; k < 4; k++) begin
      position = position + 2'(lane_mask[k] & !close_ahead[k]);
    end
    close_position = close ? 4'b0001 << position : 4'b0000;

    items = 3'(close);
    for (int k = 0; k < 4; k++) begin
      items = items + 3'(lane_mask[k]);
    end
  end

  assign arriving = close | (|lane_mask);

  // Take the flags of stream items 0 and 1
  always_comb begin
    logic [3:0] position_row;

    for (int j = 0; j < 2; j++) begin
      item_first[j] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        position_row = lane_position[i];
        item_first[j] |= position_row[j] & lane_first[i];
      end
      item_close[j] = close_position[j];
    end
  end

  // Rotate the positions onto the banks
  always_comb begin
    logic [3:0] position_row;
    logic [3:0] bank_row;

    for (int i = 0; i < 4; i++) begin
      position_row = lane_position[i];
      for (int b = 0; b < 4; b++) begin
        bank_row[b] = 1'b0;
        for (int j = 0; j < 4; j++) begin
          bank_row[b] |= position_row[j] & write_bank[(b - j + 4) % 4];
        end
      end
      lane_bank[i] = bank_row;
    end
    for (int b = 0; b < 4; b++) begin
      close_bank[b] = 1'b0;
      bank_write[b] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        close_bank[b] |= close_position[j] & write_bank[(b - j + 4) % 4];
        bank_write[b] |= (items > 3'(j)) & write_bank[(b - j + 4) % 4];
      end
    end
  end

  // Select each bank's item from the four lanes
  always_comb begin
    logic [3:0]  bank_row;
    logic [65:0] item;

    for (int b = 0; b < 4; b++) begin
      item = {close_bank[b], 65'd0};
      for (int i = 0; i < 4; i++) begin
        bank_row = lane_bank[i];
        item |= {1'b0, {65{bank_row[b]}} & {lane_first[i], lane_data[i]}};
      end
      bank_item[b] = item;
    end
  end

  // Write each entry on its own gated clock
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [ROWS-1:0] write_select;
    logic [ROWS-1:0] read_select;

    assign write_select = write_behind[b] ? {write_row[ROWS-2:0], write_row[ROWS-1]} : write_row;
    assign read_select = read_behind[b] ? {read_row[ROWS-2:0], read_row[ROWS-1]} : read_row;

    for (genvar r = 0; r < ROWS; r++) begin : g_entry
      logic        entry_clk;
      logic [65:0] stored;

      clk_gate u_gate (
        .clk(clk),
        .enable(bank_write[b] & write_select[r]),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= bank_item[b];
      end

      assign entry[b][r] = stored;
    end

    // Read the bank's oldest entry
    always_comb begin
      bank_head[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        bank_head[b] |= {66{read_select[r]}} & entry[b][r];
      end
    end
  end

  // Mark the banks already passed in this row
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_behind[b] = 1'b0;
      read_behind[b] = 1'b0;
      for (int c = b + 1; c < 4; c++) begin
        write_behind[b] |= write_bank[c];
        read_behind[b] |= read_bank[c];
      end
    end
  end

  // Step the write pointers by the items of the cycle
  assign write_base = {write_bank[3] | write_bank[2], write_bank[3] | write_bank[1]};
  assign write_wrap = ({1'b0, write_base} + items) > 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 4'b0001;
      write_row <= ROWS'(1);
    end else begin
      case (items[1:0])
        2'd1: write_bank <= {write_bank[2:0], write_bank[3]};
        2'd2: write_bank <= {write_bank[1:0], write_bank[3:2]};
        2'd3: write_bank <= {write_bank[0], write_bank[3:1]};
        default: write_bank <= write_bank;
      endcase
      if (write_wrap) begin
        write_row <= {write_row[ROWS-2:0], write_row[ROWS-1]};
      end
    end
  end

  // Step the read pointers by one item on a take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 4'b0001;
      read_row <= ROWS'(1);
    end else if (take) begin
      read_bank <= {read_bank[2:0], read_bank[3]};
      if (read_bank[3]) begin
        read_row <= {read_row[ROWS-2:0], read_row[ROWS-1]};
      end
    end
  end

  // Count the items held
  // The empty and single flags are found from the flags and the small
  // input count, so the take does not pass through the adder to them.
  assign count_arrived = count + COUNT_BITS'(items);
  assign count_next = take ? count_arrived - COUNT_BITS'(1) : count_arrived;

  always_comb begin
    case (items)
      3'd0: begin
        empty_next = take ? single : empty;
        single_next = take ? (count == COUNT_BITS'(2)) : single;
      end
      3'd1: begin
        empty_next = empty & take;
        single_next = take ? single : empty;
      end
      3'd2: begin
        empty_next = 1'b0;
        single_next = empty & take;
      end
      default: begin
        empty_next = 1'b0;
        single_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
      single <= 1'b0;
    end else begin
      count <= count_next;
      empty <= empty_next;
      single <= single_next;
    end
  end

  // Read the oldest entry and the flags of the one behind it
  always_comb begin
    logic [65:0] head_word;

    stored_data = '0;
    following_flags = '0;
    for (int b = 0; b < 4; b++) begin
      head_word = bank_head[b];
      stored_data |= {64{read_bank[b]}} & head_word[63:0];
      following_flags |= {2{read_bank[(b + 3) % 4]}} & head_word[65:64];
    end
  end

  // Take item 0 of the input register for the bypass
  always_comb begin
    logic [3:0] position_row;

    bypass_data = '0;
    for (int i = 0; i < 4; i++) begin
      position_row = lane_position[i];
      bypass_data |= {64{position_row[0]}} & lane_data[i];
    end
  end

  // Keep the oldest entry's flags in registers
  // The take decision reads these flags rather than the 128-entry read
  // multiplexer. When the next oldest item is only now being written, its
  // flags come from the input register (item 1 after a bypass, else item 0).
  assign refill = empty | (single & take);
  assign refill_index = empty & take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_first <= 1'b0;
      stored_close <= 1'b0;
    end else if (refill) begin
      stored_first <= item_first[refill_index];
      stored_close <= item_close[refill_index];
    end else if (take) begin
      stored_first <= following_flags[0];
      stored_close <= following_flags[1];
    end
  end

  // Pass the first item of the input register when the buffer is empty
  assign head_valid = ~empty | arriving;
  assign head_first = empty ? item_first[0] : stored_first;
  assign head_close = empty ? item_close[0] : stored_close;
  assign head_data = empty ? bypass_data : stored_data;

endmodule
