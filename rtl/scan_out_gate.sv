// Scan output gate
module scan_out_gate
  import acl_pkg::*;
(
  input  logic [SLICES*SLICE_CHAINS-1:0] slice_chain_out,
  input  logic                           scan_mode,
  output logic [SCAN_PORTS-1:0]          scan_out
);

  logic [SCAN_PORTS-1:0] tail;

  // Tie off the top chain tails
  // The stitch script finds u_tail_<i> and u_and_<i> by name and moves each
  // AND input to the last flop of its chain, so the cells are written out one
  // by one.
  TIELOx1_ASAP7_75t_R u_tail_0 (
    .L(tail[0])
  );

  TIELOx1_ASAP7_75t_R u_tail_1 (
    .L(tail[1])
  );

  TIELOx1_ASAP7_75t_R u_tail_2 (
    .L(tail[2])
  );

  TIELOx1_ASAP7_75t_R u_tail_3 (
    .L(tail[3])
  );

  // Take the slice chain tails
  assign tail[SCAN_PORTS-1:TOP_CHAINS] = slice_chain_out;

  // Gate every chain output with scan_mode
  AND2x2_ASAP7_75t_R u_and_0 (
    .A(tail[0]),
    .B(scan_mode),
    .Y(scan_out[0])
  );

  AND2x2_ASAP7_75t_R u_and_1 (
    .A(tail[1]),
    .B(scan_mode),
    .Y(scan_out[1])
  );

  AND2x2_ASAP7_75t_R u_and_2 (
    .A(tail[2]),
    .B(scan_mode),
    .Y(scan_out[2])
  );

  AND2x2_ASAP7_75t_R u_and_3 (
    .A(tail[3]),
    .B(scan_mode),
    .Y(scan_out[3])
  );

  AND2x2_ASAP7_75t_R u_and_4 (
    .A(tail[4]),
    .B(scan_mode),
    .Y(scan_out[4])
  );

  AND2x2_ASAP7_75t_R u_and_5 (
    .A(tail[5]),
    .B(scan_mode),
    .Y(scan_out[5])
  );

  AND2x2_ASAP7_75t_R u_and_6 (
    .A(tail[6]),
    .B(scan_mode),
    .Y(scan_out[6])
  );

  AND2x2_ASAP7_75t_R u_and_7 (
    .A(tail[7]),
    .B(scan_mode),
    .Y(scan_out[7])
  );

  AND2x2_ASAP7_75t_R u_and_8 (
    .A(tail[8]),
    .B(scan_mode),
    .Y(scan_out[8])
  );

  AND2x2_ASAP7_75t_R u_and_9 (
    .A(tail[9]),
    .B(scan_mode),
    .Y(scan_out[9])
  );

  AND2x2_ASAP7_75t_R u_and_10 (
    .A(tail[10]),
    .B(scan_mode),
    .Y(scan_out[10])
  );

  AND2x2_ASAP7_75t_R u_and_11 (
    .A(tail[11]),
    .B(scan_mode),
    .Y(scan_out[11])
  );

  AND2x2_ASAP7_75t_R u_and_12 (
    .A(tail[12]),
    .B(scan_mode),
    .Y(scan_out[12])
  );

  AND2x2_ASAP7_75t_R u_and_13 (
    .A(tail[13]),
    .B(scan_mode),
    .Y(scan_out[13])
  );

  AND2x2_ASAP7_75t_R u_and_14 (
    .A(tail[14]),
    .B(scan_mode),
    .Y(scan_out[14])
  );

  AND2x2_ASAP7_75t_R u_and_15 (
    .A(tail[15]),
    .B(scan_mode),
    .Y(scan_out[15])
  );

  AND2x2_ASAP7_75t_R u_and_16 (
    .A(tail[16]),
    .B(scan_mode),
    .Y(scan_out[16])
  );

  AND2x2_ASAP7_75t_R u_and_17 (
    .A(tail[17]),
    .B(scan_mode),
    .Y(scan_out[17])
  );

  AND2x2_ASAP7_75t_R u_and_18 (
    .A(tail[18]),
    .B(scan_mode),
    .Y(scan_out[18])
  );

  AND2x2_ASAP7_75t_R u_and_19 (
    .A(tail[19]),
    .B(scan_mode),
    .Y(scan_out[19])
  );

  AND2x2_ASAP7_75t_R u_and_20 (
    .A(tail[20]),
    .B(scan_mode),
    .Y(scan_out[20])
  );

  AND2x2_ASAP7_75t_R u_and_21 (
    .A(tail[21]),
    .B(scan_mode),
    .Y(scan_out[21])
  );

  AND2x2_ASAP7_75t_R u_and_22 (
    .A(tail[22]),
    .B(scan_mode),
    .Y(scan_out[22])
  );

  AND2x2_ASAP7_75t_R u_and_23 (
    .A(tail[23]),
    .B(scan_mode),
    .Y(scan_out[23])
  );

  AND2x2_ASAP7_75t_R u_and_24 (
    .A(tail[24]),
    .B(scan_mode),
    .Y(scan_out[24])
  );

  AND2x2_ASAP7_75t_R u_and_25 (
    .A(tail[25]),
    .B(scan_mode),
    .Y(scan_out[25])
  );

  AND2x2_ASAP7_75t_R u_and_26 (
    .A(tail[26]),
    .B(scan_mode),
    .Y(scan_out[26])
  );

  AND2x2_ASAP7_75t_R u_and_27 (
    .A(tail[27]),
    .B(scan_mode),
    .Y(scan_out[27])
  );

  AND2x2_ASAP7_75t_R u_and_28 (
    .A(tail[28]),
    .B(scan_mode),
    .Y(scan_out[28])
  );

  AND2x2_ASAP7_75t_R u_and_29 (
    .A(tail[29]),
    .B(scan_mode),
    .Y(scan_out[29])
  );

  AND2x2_ASAP7_75t_R u_and_30 (
    .A(tail[30]),
    .B(scan_mode),
    .Y(scan_out[30])
  );

  AND2x2_ASAP7_75t_R u_and_31 (
    .A(tail[31]),
    .B(scan_mode),
    .Y(scan_out[31])
  );

  AND2x2_ASAP7_75t_R u_and_32 (
    .A(tail[32]),
    .B(scan_mode),
    .Y(scan_out[32])
  );

  AND2x2_ASAP7_75t_R u_and_33 (
    .A(tail[33]),
    .B(scan_mode),
    .Y(scan_out[33])
  );

  AND2x2_ASAP7_75t_R u_and_34 (
    .A(tail[34]),
    .B(scan_mode),
    .Y(scan_out[34])
  );

  AND2x2_ASAP7_75t_R u_and_35 (
    .A(tail[35]),
    .B(scan_mode),
    .Y(scan_out[35])
  );

endmodule
