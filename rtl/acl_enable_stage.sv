// Power control stage beside one slice
module acl_enable_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic scan_mode,
  output logic enable
);

  logic stage;

  // A copy of one of the power controller's registers, which takes the same
  // next value and reset and so holds the same value in every cycle. The
  // control then leaves a register beside the slice's clock gate or clamps
  // rather than one in the north pocket. Scan mode holds the output high,
  // as it does the controller's own outputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= enable_next;
    end
  end

  assign enable = stage | scan_mode;

endmodule
