// Slice packet header queue
module slice_header_queue #(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  // Header of a first element in the input register
  input  logic       write,
  input  logic [7:0] write_length,
  input  logic [7:0] write_segments,

  // Header of the oldest first element not yet taken
  input  logic       read,
  output logic [7:0] head_length,
  output logic [7:0] head_segments
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][15:0] entry;
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  count_written;
  logic [COUNT_BITS-1:0]  count_next;
  logic                   empty;
  logic                   empty_next;
  logic [15:0]            stored;

  // Write the header of every arriving first element
  // Entries hold data only and are read after they are written, so they
  // have no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_select[i]) begin
        entry[i] <= {write_length, write_segments};
      end
    end
  end

  // Step the one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Count the headers held
  // The read comes late in the cycle, so it only selects between counts
  // found without it.
  assign count_written = count + COUNT_BITS'(write);
  assign count_next = read ? count_written - COUNT_BITS'(1) : count_written;
  assign empty_next = read ? (count_written == COUNT_BITS'(1)) : (count_written == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      empty <= empty_next;
    end
  end

  // Read the oldest header, or the arriving one when none is held
  always_comb begin
    stored = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored |= {16{read_select[i]}} & entry[i];
    end
  end

  assign {head_length, head_segments} = empty ? {write_length, write_segments} : stored;

endmodule
