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
  localparam int WIDTH = 66;
  localparam int GROUPS = 4;
  localparam int COUNT_BITS = $clog2(ELEMENT_ENTRIES + 1);

  // Item k of the stream goes to bank k mod 4, row (k / 4) mod ROWS. Each
  // bank has a write row and a read row of its own, which step by one row
  // at most in a cycle, since a cycle brings at most four items. The bank
  // pointers and read rows are copied for each bank or group of bits, so
  // that each select net stays beside its entries. The copies carry the
  // keep attribute, because synthesis merges equal registers.
  logic [3:0][3:0]        lane_position;
  logic [3:0]             close_ahead;
  logic [3:0]             close_position;
  logic [2:0]             items;
  logic                   arriving;
  logic [1:0]             item_first;
  logic [1:0]             item_close;

  logic [3:0]             bank_write;
  logic [3:0][WIDTH-1:0]  bank_item;

  logic [3:0][ROWS-1:0][WIDTH-1:0] entry;

  logic [GROUPS-1:0][3:0] read_bank;
  logic [3:0][WIDTH-1:0]  bank_head;
  logic [WIDTH-1:0]       stored_word;
  logic [63:0]            stored_data;
  logic [1:0]             following_flags;
  logic [63:0]            bypass_data;

  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  count_arrived;
  logic [COUNT_BITS-1:0]  count_next;
  logic                   empty;
  logic                   single;
  logic                   empty_next;
  logic                   single_next;
  logic                   stored_first;
  logic                   stored_close;
  logic                   refill;
  logic                   refill_index;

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

  // Write and read each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0]      write_bank;
    logic [ROWS-1:0] write_row;

    // Find whether the bank takes an item in this cycle
    always_comb begin
      bank_write[b] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        bank_write[b] |= (items > 3'(j)) & write_bank[(b - j + 4) % 4];
      end
    end

    // Step the bank pointer by the items of the cycle, and the write row
    // when the bank is written
    (* keep *)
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
        if (bank_write[b]) begin
          write_row <= {write_row[ROWS-2:0], write_row[ROWS-1]};
        end
      end
    end

    // Write each entry on its own gated clock
    for (genvar r = 0; r < ROWS; r++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] stored;

      clk_gate u_gate (
        .clk(clk),
        .enable(bank_write[b] & write_row[r]),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= bank_item[b];
      end

      assign entry[b][r] = stored;
    end

    // Write and read each group of bits with copies of its own
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LOW = g * WIDTH / GROUPS;
      localparam int HIGH = (g + 1) * WIDTH / GROUPS - 1;

      logic [3:0]        group_write_bank;
      logic              row_clk;
      logic [ROWS-1:0]   read_row;
      logic [3:0]        lane_select;
      logic              close_select;
      logic [HIGH:LOW]   group_item;
      logic [HIGH:LOW]   group_head;

      // Step the copy of the bank pointer by the items of the cycle
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          group_write_bank <= 4'b0001;
        end else begin
          case (items[1:0])
            2'd1: group_write_bank <= {group_write_bank[2:0], group_write_bank[3]};
            2'd2: group_write_bank <= {group_write_bank[1:0], group_write_bank[3:2]};
            2'd3: group_write_bank <= {group_write_bank[0], group_write_bank[3:1]};
            default: group_write_bank <= group_write_bank;
          endcase
        end
      end

      // Step the copy of the read row on a gated clock of its own
      // The take comes late in the cycle, and as the enable of every copy's
      // registers it would reach 512 of them across the buffer. Each copy's
      // clock gate takes it instead, and reset opens the gate.
      clk_gate u_row_gate (
        .clk(clk),
        .enable(~rst_n | (take & read_bank[g][b])),
        .test_enable(test_enable),
        .gated_clk(row_clk)
      );

      (* keep *)
      always_ff @(posedge row_clk) begin
        if (!rst_n) begin
          read_row <= ROWS'(1);
        end else begin
          read_row <= {read_row[ROWS-2:0], read_row[ROWS-1]};
        end
      end

      // Rotate the positions onto this bank
      always_comb begin
        logic [3:0] position_row;

        close_select = 1'b0;
        for (int j = 0; j < 4; j++) begin
          close_select |= close_position[j] & group_write_bank[(b - j + 4) % 4];
        end
        for (int i = 0; i < 4; i++) begin
          position_row = lane_position[i];
          lane_select[i] = 1'b0;
          for (int j = 0; j < 4; j++) begin
            lane_select[i] |= position_row[j] & group_write_bank[(b - j + 4) % 4];
          end
        end
      end

      // Select the group's item bits from the four lanes
      always_comb begin
        logic [WIDTH-1:0] lane_item;

        for (int k = LOW; k <= HIGH; k++) begin
          group_item[k] = (k == WIDTH - 1) & close_select;
        end
        for (int i = 0; i < 4; i++) begin
          lane_item = {1'b0, lane_first[i], lane_data[i]};
          for (int k = LOW; k <= HIGH; k++) begin
            group_item[k] |= lane_select[i] & lane_item[k];
          end
        end
      end

      assign bank_item[b][HIGH:LOW] = group_item;

      // Read the group's bits of the bank's oldest entry
      always_comb begin
        group_head = '0;
        for (int r = 0; r < ROWS; r++) begin
          group_head |= {(HIGH - LOW + 1){read_row[r]}} & entry[b][r][HIGH:LOW];
        end
      end

      assign bank_head[b][HIGH:LOW] = group_head;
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

  // Read the oldest entry and the flags of the one behind it, each group
  // with its own copy of the read bank
  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    localparam int LOW = g * WIDTH / GROUPS;
    localparam int HIGH = (g + 1) * WIDTH / GROUPS - 1;

    logic [HIGH:LOW] group_word;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_bank[g] <= 4'b0001;
      end else if (take) begin
        read_bank[g] <= {read_bank[g][2:0], read_bank[g][3]};
      end
    end

    always_comb begin
      logic [WIDTH-1:0] head_word;

      group_word = '0;
      for (int b = 0; b < 4; b++) begin
        head_word = bank_head[b];
        for (int k = LOW; k <= HIGH; k++) begin
          group_word[k] |= (k < 64 ? read_bank[g][b] : read_bank[g][(b + 3) % 4]) & head_word[k];
        end
      end
    end

    assign stored_word[HIGH:LOW] = group_word;
  end

  assign stored_data = stored_word[63:0];
  assign following_flags = stored_word[65:64];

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
