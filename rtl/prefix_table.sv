// Locator prefix table
module prefix_table
  import acl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] locator,
  input  logic        write,
  input  logic [7:0]  index,
  input  logic [58:0] write_entry,
  output logic [58:0] read_entry,
  output logic [3:0]  locator_class
);

  localparam int LEVELS = $clog2(PREFIX_ENTRIES);
  localparam int LEAVES = 1 << LEVELS;

  logic [PREFIX_ENTRIES-1:0] valid;
  logic [3:0]                entry_class [PREFIX_ENTRIES];
  logic [5:0]                length [PREFIX_ENTRIES];
  logic [47:0]               value [PREFIX_ENTRIES];

  logic [PREFIX_ENTRIES-1:0] hit;
  logic [PREFIX_ENTRIES-1:0] match;
  logic [3:0]                winner_class;

  // Write an entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < PREFIX_ENTRIES; i++) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        entry_class[i] <= '0;
        length[i] <= '0;
        value[i] <= '0;
      end else if (write && (index == 8'(i))) begin
        valid[i] <= write_entry[58];
        entry_class[i] <= write_entry[57:54];
        length[i] <= write_entry[53:48];
        value[i] <= write_entry[47:0];
      end
    end
  end

  // Read an entry
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < PREFIX_ENTRIES; i++) begin
      if (index == 8'(i)) begin
        read_entry = {valid[i], entry_class[i], length[i], value[i]};
      end
    end
  end

  // Compare the locator with every entry on its top length bits
  always_comb begin
    for (int i = 0; i < PREFIX_ENTRIES; i++) begin
      hit[i] = valid[i];
      for (int b = 0; b < 48; b++) begin
        if ((length[i] > 6'(47 - b)) && (locator[b] != value[i][b])) begin
          hit[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= hit;
    end
  end

  // Select the lowest matching entry in a tree of pairs
  for (genvar level = 0; level <= LEVELS; level++) begin : g_select
    logic [(LEAVES >> level)-1:0] found;
    logic [3:0]                   node_class [LEAVES >> level];

    for (genvar node = 0; node < (LEAVES >> level); node++) begin : g_node
      if (level == 0) begin : g_leaf
        if (node < PREFIX_ENTRIES) begin : g_entry
          assign found[node] = match[node];
          assign node_class[node] = entry_class[node];
        end else begin : g_pad
          assign found[node] = 1'b0;
          assign node_class[node] = 4'd0;
        end
      end else begin : g_pair
        assign found[node] = g_select[level-1].found[2*node] | g_select[level-1].found[2*node+1];
        assign node_class[node] = g_select[level-1].found[2*node] ? g_select[level-1].node_class[2*node] : g_select[level-1].node_class[2*node+1];
      end
    end
  end

  assign winner_class = g_select[LEVELS].found[0] ? g_select[LEVELS].node_class[0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locator_class <= '0;
    end else begin
      locator_class <= winner_class;
    end
  end

endmodule
