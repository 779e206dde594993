// Reorder buffer
module acl_reorder
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Merge write, registered here on arrival
  input  logic                merge_valid,
  input  logic [TAG_BITS-1:0] merge_tag,
  input  logic [28:0]         merge_status,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [TAG_BITS-1:0] head_next_tag,
  output logic [TAG_BITS-1:0] head_after_tag,

  // Head in order, to the action read
  // issue_valid also returns the tag to the dispatcher's count.
  input  logic                hold,
  output logic                issue_valid,
  output logic [28:0]         issue_status,

  // BIST port of the register file
  input  logic                bist_active,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [5:0]          bist_addr,
  input  logic                bist_data,
  output logic [63:0]         rdata
);

  localparam int ENTRIES = 1 << TAG_BITS;

  logic                arrival_valid;
  logic [TAG_BITS-1:0] arrival_tag;
  logic [28:0]         arrival_status;
  logic                arrival_head;

  logic [ENTRIES-1:0] written;
  logic               read_head;
  logic               bypass_head;
  logic               issue;
  logic               write;
  logic               from_bypass;
  logic [28:0]        bypass_status;

  logic               ram_wen;
  logic [5:0]         ram_waddr;
  logic [63:0]        ram_wdata;
  logic               ram_ren;
  logic [5:0]         ram_raddr;

  // Register the merge's choice beside the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_tag <= merge_tag;
    arrival_status <= merge_status;
  end

  // Issue the head from the array, or straight from the arrival register
  // when it holds the head, whatever else the array holds
  // Every tag in flight is unique, so the array and the register never both
  // hold the head.
  assign arrival_head = arrival_valid & (arrival_tag == head_tag);
  assign read_head = ~hold & written[head_tag];
  assign bypass_head = ~hold & arrival_head;
  assign issue = read_head | bypass_head;
  assign write = arrival_valid & ~bypass_head;

  // Keep the two tags after the head in registers of their own, so that
  // the merge's sources compare registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      head_tag <= '0;
      head_next_tag <= TAG_BITS'(1);
      head_after_tag <= TAG_BITS'(2);
      issue_valid <= 1'b0;
      from_bypass <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write && arrival_tag == TAG_BITS'(e)) begin
          written[e] <= 1'b1;
        end else if (read_head && head_tag == TAG_BITS'(e)) begin
          written[e] <= 1'b0;
        end
      end
      if (issue) begin
        head_tag <= head_next_tag;
        head_next_tag <= head_after_tag;
        head_after_tag <= head_after_tag + TAG_BITS'(1);
      end
      issue_valid <= issue;
      from_bypass <= bypass_head;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_head) begin
      bypass_status <= arrival_status;
    end
  end

  assign issue_status = from_bypass ? bypass_status : rdata[28:0];

  // Share the register file with the BIST engine
  assign ram_wen = bist_active ? bist_wen : write;
  assign ram_waddr = bist_active ? bist_addr : arrival_tag;
  assign ram_wdata = bist_active ? {64{bist_data}} : {35'd0, arrival_status};
  assign ram_ren = bist_active ? bist_ren : read_head;
  assign ram_raddr = bist_active ? bist_addr : head_tag;

  regfile_64x64 u_array (
    .clk(clk),
    .wen(ram_wen),
    .waddr(ram_waddr),
    .wdata(ram_wdata),
    .ren(ram_ren),
    .raddr(ram_raddr),
    .rdata(rdata)
  );

  // Arm the checks once a reset has acted, since registers start at random
  // values in simulation and checks_armed alone starts known
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the head tags and that the head is held once
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      head_tags_apart: assert (head_next_tag == head_tag + TAG_BITS'(1) && head_after_tag == head_tag + TAG_BITS'(2));
      head_held_once: assert (!(written[head_tag] && arrival_head));
    end
  end

endmodule
