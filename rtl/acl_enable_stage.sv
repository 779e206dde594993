// Clock enable stage beside one slice's clock gate
module acl_enable_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic scan_mode,
  output logic enable
);

  logic stage;

  // A copy of the power controller's clock enable register, which takes the
  // same next value and reset, so that the enable leaves a register beside
  // the gate rather than one in the north pocket. The gate is clocked ahead
  // of the registers by the slice's own clock latency, which leaves the
  // enable less than a cycle. Scan mode holds the gate open, as the
  // controller's own enable did.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= enable_next;
    end
  end

  assign enable = stage | scan_mode;

endmodule
