// 64x64 1R1W register file
module regfile_64x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // A set mask bit writes its data bit, so all ones writes the whole word.
  fakeregfile_64x64 u_ram (
    .wclk(clk),
    .rclk(clk),
    .wen_in(wen),
    .ren_in(ren),
    .waddr_in(waddr),
    .raddr_in(raddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
