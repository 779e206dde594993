// Isolation clamp
module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             iso_n,
  output logic [WIDTH-1:0] data_out
);

  // Clamp every bit low while isolated
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(data_in[i]),
      .B(iso_n),
      .Y(data_out[i])
    );
  end

endmodule
