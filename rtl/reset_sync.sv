// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_qn;
  logic second_qn;
  logic released;
  logic functional;

  // Set the first stage and clear the second while the pin is low
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b0),
    .SETN(rst_n_in),
    .RESETN(1'b1),
    .QN(first_qn)
  );

  // Pass the release on one edge later
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(first_qn),
    .SETN(1'b1),
    .RESETN(rst_n_in),
    .QN(second_qn)
  );

  INVx1_ASAP7_75t_R u_release_inv (
    .A(second_qn),
    .Y(released)
  );

  // Bypass the stages in scan mode
  INVx1_ASAP7_75t_R u_scan_inv (
    .A(scan_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(functional),
    .B2(released),
    .Y(rst_n_out)
  );

endmodule
