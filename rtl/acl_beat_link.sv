// Beat link register
module acl_beat_link
  import acl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Beat from the ingress register and its fields from the dispatcher
  input  logic [3:0][63:0] beat_element,
  input  logic [7:0]       beat_length,
  input  logic [7:0]       beat_sl,
  input  logic [3:0][3:0]  mask,
  input  logic [3:0]       first,
  input  logic [1:0]       cmd,
  input  logic [1:0]       lane,
  input  logic [3:0]       select,

  // Table command, sent in a cycle without a beat, with its data words
  // not yet cut to the table's width
  input  logic             command,
  input  logic [63:0]      command_data,
  input  logic [7:0]       command_index,
  input  logic [2:0]       command_table,

  // Link to the slices, straight from the flops
  output logic [255:0]     link_data,
  output logic [3:0]       link_first,
  output logic [7:0]       link_len,
  output logic [7:0]       link_sl,
  output logic [1:0]       link_cmd,
  output logic [1:0]       link_lane,
  output logic [3:0][3:0]  link_mask,
  output logic [3:0]       link_select
);

  logic [63:0] command_data_seen;
  logic [7:0]  command_index_seen;
  logic [2:0]  command_table_seen;
  logic [63:0] command_entry;

  // Copy the held command from the north pocket
  // The registers hold it from well before the dispatcher sends it.
  always_ff @(posedge clk) begin
    command_data_seen <= command_data;
    command_index_seen <= command_index;
    command_table_seen <= command_table;
  end

  // Cut the entry to the table's width
  always_comb begin
    case (command_table_seen)
      TABLE_PREFIX: command_entry = {5'd0, command_data_seen[58:0]};
      TABLE_COMBINATION: command_entry = command_data_seen;
      default: command_entry = {32'd0, command_data_seen[31:0]};
    endcase
  end

  // Register the control fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_first <= '0;
      link_cmd <= LINK_ELEMENT;
      link_mask <= '0;
      link_select <= '0;
    end else begin
      link_first <= first;
      link_cmd <= cmd;
      link_mask <= mask;
      link_select <= select;
    end
  end

  // Register the lanes, with the command in lane 0 and the header fields
  // The slices read them only under a mask or a command, so they need no reset.
  always_ff @(posedge clk) begin
    link_data[255:64] <= beat_element[3:1];
    link_lane <= lane;
    if (command) begin
      link_data[63:0] <= command_entry;
      link_len <= command_index_seen;
      link_sl <= {5'd0, command_table_seen};
    end else begin
      link_data[63:0] <= beat_element[0];
      link_len <= beat_length;
      link_sl <= beat_sl;
    end
  end

endmodule
