// Ingress register
module acl_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Ingress port, of which only the element and header fields are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]     in_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       in_tkeep,
  input  logic [3:0]       in_tuser,
  input  logic             in_tvalid,
  output logic             in_tready,

  // Beat to the dispatcher
  input  logic             hold,
  input  logic             consume,
  output logic             beat_valid,
  output logic [3:0]       beat_keep,
  output logic [3:0]       beat_user,
  output logic [3:0][63:0] beat_element,
  output logic [3:0][15:0] beat_header,
  output logic             empty
);

  logic             ready;
  logic             take;
  logic             head_free;
  logic             head_valid_next;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             head_load;
  logic             skid_load;
  logic             head_clk;
  logic             skid_clk;
  logic [3:0]       skid_keep;
  logic [3:0]       skid_user;
  logic [3:0][63:0] skid_element;
  logic [3:0][15:0] skid_header;
  logic [3:0][63:0] port_element;
  logic [3:0][15:0] port_header;

  // Keep only the element and header fields of each word
  for (genvar i = 0; i < 4; i++) begin : gen_lane
    assign port_element[i] = in_tdata[128*i+64 +: 64];
    assign port_header[i] = in_tdata[128*i +: 16];
  end

  // Gate the handshake with the synchronized reset, which asserts at once
  assign in_tready = ready & rst_n;
  assign take = in_tvalid & in_tready;

  // Find the next occupancy of the head and the skid register
  assign head_free = ~beat_valid | consume;
  assign head_valid_next = head_free ? (skid_valid | take) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid & take) : (skid_valid | take);
  assign head_load = head_free & (skid_valid | take);
  assign skid_load = take & ~(head_free & ~skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= ~hold & ~skid_valid_next;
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
      beat_keep <= skid_keep;
      beat_user <= skid_user;
      beat_element <= skid_element;
      beat_header <= skid_header;
    end else begin
      beat_keep <= in_tkeep;
      beat_user <= in_tuser;
      beat_element <= port_element;
      beat_header <= port_header;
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
    skid_keep <= in_tkeep;
    skid_user <= in_tuser;
    skid_element <= port_element;
    skid_header <= port_header;
  end

  assign empty = ~beat_valid & ~skid_valid;

endmodule
