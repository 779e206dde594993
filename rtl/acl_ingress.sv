// Ingress register
module acl_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_enable,

  // Ingress port, of which only the element and header fields are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]     in_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       in_tkeep,
  input  logic [3:0]       in_tuser,
  input  logic             in_tvalid,
  output logic             in_tready,

  // Decoded beat to the dispatcher
  input  logic [1:0]       hold,
  input  logic             consume,
  output logic             beat_valid,
  output logic             beat_start,
  output logic             beat_format,
  output logic [3:0]       beat_first,
  output logic [3:0]       beat_tail,
  output logic [3:0]       beat_head,
  output logic [7:0]       beat_length,
  output logic [7:0]       beat_sl,
  output logic [3:0][63:0] beat_element,
  output logic             empty,
  output logic             word_taken,
  output logic             ready_idle
);

  // Fields of one beat after the decode
  localparam int FIELDS = 2 + 3 * 4 + 16;

  logic                hold_seen;
  logic                ready;
  logic                take;
  logic                head_free;
  logic                head_valid_next;
  logic                skid_valid;
  logic                skid_valid_next;
  logic                head_load;
  logic                skid_load;
  logic                head_clk;
  logic                skid_clk;
  logic [FIELDS-1:0]   skid_fields;
  logic [3:0][63:0]    skid_element;
  logic [FIELDS-1:0]   port_fields;
  logic [3:0][63:0]    port_element;

  logic [3:0] start;
  logic [3:0] start_below;
  logic [3:0] first;
  logic [3:0] cut;
  logic [3:0] kept;
  logic [7:0] length;
  logic [7:0] segments_left;

  // Keep only the element field of each word
  for (genvar i = 0; i < 4; i++) begin : gen_lane
    assign port_element[i] = in_tdata[128*i+64 +: 64];
  end

  // Find the first words and cut the beat at a second one
  assign start = in_tkeep & in_tuser;

  assign start_below[0] = 1'b0;
  assign start_below[1] = start[0];
  assign start_below[2] = |start[1:0];
  assign start_below[3] = |start[2:0];

  assign first = start & ~start_below;

  assign cut[0] = 1'b0;
  assign cut[1] = start[1] & start_below[1];
  assign cut[2] = cut[1] | (start[2] & start_below[2]);
  assign cut[3] = cut[2] | (start[3] & start_below[3]);

  assign kept = in_tkeep & ~cut;

  // Read the header of the first word
  always_comb begin
    length = '0;
    segments_left = '0;
    for (int i = 0; i < 4; i++) begin
      length |= {8{first[i]}} & in_tdata[128*i+8 +: 8];
      segments_left |= {8{first[i]}} & in_tdata[128*i +: 8];
    end
  end

  // Split the kept lanes into the open packet's tail and the new head
  assign port_fields = {
    |start,
    start[1] & start_below[1] | start[2] & start_below[2] | start[3] & start_below[3],
    first,
    kept & ~(start | start_below),
    kept & (start | start_below),
    length,
    segments_left
  };

  // Gate the handshake with the synchronized reset, which asserts at once
  assign in_tready = ready & port_rst_n;
  assign take = in_tvalid & in_tready;

  // Find the next occupancy of the head and the skid register
  assign head_free = ~beat_valid | consume;
  assign head_valid_next = head_free ? (skid_valid | take) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid & take) : (skid_valid | take);
  assign head_load = head_free & (skid_valid | take);
  assign skid_load = take & ~(head_free & ~skid_valid);

  // Register the holds, which come from the north pocket and the east band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_seen <= 1'b1;
    end else begin
      hold_seen <= |hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= ~hold_seen & ~skid_valid_next;
      beat_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Load the head from the skid register first, else from the port
  clk_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      {beat_start, beat_format, beat_first, beat_tail, beat_head, beat_length, beat_sl} <= skid_fields;
      beat_element <= skid_element;
    end else begin
      {beat_start, beat_format, beat_first, beat_tail, beat_head, beat_length, beat_sl} <= port_fields;
      beat_element <= port_element;
    end
  end

  // Catch the beat taken while the head waits
  clk_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_fields <= port_fields;
    skid_element <= port_element;
  end

  assign empty = ~beat_valid & ~skid_valid;

  // Report each port cycle to the gap timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_taken <= 1'b0;
      ready_idle <= 1'b0;
    end else begin
      word_taken <= take & (|in_tkeep);
      ready_idle <= in_tready & ~(in_tvalid & (|in_tkeep));
    end
  end

endmodule
