// Band reset stage
module acl_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage;

  // Carry the synchronized reset into the band a cycle later
  // The band's registers reset synchronously, so the stage only delays
  // their reset and release. Scan mode holds it released, as the
  // synchronizer does.
  always_ff @(posedge clk) begin
    stage <= rst_n_in;
  end

  assign rst_n_out = stage | scan_mode;

endmodule
