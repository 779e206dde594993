// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int LIMIT = 1500,
  parameter int PATTERN = 256,
  parameter int CYCLES = LIMIT + PATTERN + 64
) (
  input  logic              tck,
  input  logic [CHAINS-1:0] scan_out,
  input  logic              power_kept,
  input  logic              resets_kept,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in
);

  logic [CHAINS-1:0] sent [0:CYCLES-1];
  logic [CHAINS-1:0] seen [0:CYCLES-1];
  logic [31:0]       lfsr [0:CHAINS-1];
  int                cycle;
  int                power_drops;
  int                reset_faults;
  int                failures;
  int                longest;
  int                arrival;
  int                errors;
  int                inverted;
  logic              started;

  // Count every moment the slice rail enable leaves 1 during the shift
  always @(power_kept) begin
    if (started && power_kept !== 1'b1) begin
      power_drops++;
    end
  end

  // Count every moment a reset is asserted while scan_en is high
  always @(resets_kept or scan_en) begin
    if (scan_en !== 1'b0 && resets_kept !== 1'b1) begin
      reset_faults++;
      $display("resets: asserted at %0t while scan_en is high", $realtime);
    end
  end

  initial begin
    started = 1'b0;
    power_drops = 0;
    reset_faults = 0;
    failures = 0;
    longest = 0;
    scan_en = 1'b0;
    // Hold the inputs unknown until the pattern starts, so that an edge
    // before the first sample does not enter a known bit
    scan_in = 'x;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
    end

    // Raise scan_en once scan_mode is high and the resets are released, before the first edge
    #1;
    scan_en = 1'b1;
    @(negedge tck);
    started = 1'b1;
    if (power_kept !== 1'b1) begin
      power_drops++;
    end
    $timeformat(-9, 0, " ns", 0);
    $display("scan shift: %0d chains, %0d cycles, limit %0d flops", CHAINS, CYCLES, LIMIT);

    // Sample the outputs and drive the next bit on each falling edge
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      if (power_kept !== 1'b1) begin
        power_drops++;
      end
      if (resets_kept !== 1'b1) begin
        reset_faults++;
      end
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[cycle][c] = lfsr[c][0];
      end
      scan_in = sent[cycle];
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d at %0t", cycle, $realtime);
      end
      @(negedge tck);
    end

    // End the shift
    scan_en = 1'b0;

    // Find each chain's length from the first known bit at its output
    for (int c = 0; c < CHAINS; c++) begin
      arrival = -1;
      for (int k = 0; k < CYCLES && arrival < 0; k++) begin
        if (seen[k][c] === 1'b0 || seen[k][c] === 1'b1) begin
          arrival = k;
        end
      end
      if (arrival < 0) begin
        $display("chain %0d: FAIL no pattern bit arrived in %0d cycles (broken chain)", c, CYCLES);
        failures++;
        continue;
      end
      if (arrival + PATTERN > CYCLES) begin
        $display("chain %0d: FAIL first arrival after %0d cycles, over the limit of %0d", c, arrival, LIMIT);
        failures++;
        continue;
      end

      // Take the polarity from the first bit, then compare the whole pattern
      inverted = (seen[arrival][c] !== sent[0][c]);
      errors = 0;
      for (int k = 0; k < PATTERN; k++) begin
        if (seen[arrival + k][c] !== (sent[k][c] ^ inverted[0])) begin
          errors++;
        end
      end
      if (arrival > longest) begin
        longest = arrival;
      end
      if (errors != 0) begin
        $display("chain %0d: FAIL length %0d, %0d of %0d pattern bits wrong", c, arrival, errors, PATTERN);
        failures++;
      end else if (arrival == 0 || arrival > LIMIT) begin
        $display("chain %0d: FAIL length %0d outside 1 to %0d", c, arrival, LIMIT);
        failures++;
      end else begin
        $display("chain %0d: length %0d, %0s, %0d pattern bits intact", c, arrival,
                 inverted ? "inverting" : "non-inverting", PATTERN);
      end
    end

    if (power_drops != 0) begin
      $display("pwr_slice_en: FAIL left 1 on %0d samples or changes during the shift", power_drops);
      failures++;
    end

    if (reset_faults != 0) begin
      $display("resets: FAIL asserted on %0d samples or changes while scan_en was high", reset_faults);
      failures++;
    end

    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $display("FAIL scan shift: %0d of the checks failed", failures);
    end
    $finish;
  end

endmodule

// Slice partition in shift mode
module scan_shift_sim_slice;

  logic                             tck = 1'b0;
  logic [acl_pkg::SLICE_CHAINS-1:0] scan_in;
  logic [acl_pkg::SLICE_CHAINS-1:0] scan_out;
  logic                             scan_en;

  always #5 tck = ~tck;

  acl_slice dut (
    .core_clk(tck),
    .rst_n(1'b1),
    .link_data(256'd0),
    .link_first(4'd0),
    .link_len(8'd0),
    .link_sl(8'd0),
    .link_cmd(acl_pkg::LINK_ELEMENT),
    .link_lane(2'd0),
    .link_mask(4'd0),
    .link_select(1'b0),
    .vrd_valid(),
    .vrd_priority(),
    .vrd_rule(),
    .rsp_valid(),
    .rsp_data(),
    .consumed(),
    .ready(),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The slice has no reset port of the block. Its rst_n comes from a register
  // of the top's power controller, which shifts with its chain.
  scan_shift_check #(
    .CHAINS(acl_pkg::SLICE_CHAINS)
  ) u_check (
    .tck(tck),
    .scan_out(scan_out),
    .power_kept(1'b1),
    .resets_kept(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in)
  );

endmodule

// Block top in shift mode
module scan_shift_sim_top;

  logic        tck = 1'b0;
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [acl_pkg::SCAN_PORTS-1:0] scan_in;
  logic [acl_pkg::SCAN_PORTS-1:0] scan_out;
  logic        pwr_slice_en;
  logic        scan_en;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        tap_trst_n;
  int          pulse_cycle;

  // Run the functional clocks too, so that the scan muxes must pick tck
  always #5 tck = ~tck;
  always #0.48 core_clk = ~core_clk;
  always #2 cfg_clk = ~cfg_clk;

  // Release the resets before scan_en rises, and keep them released
  // +reset_pulse=CYCLE pulses core_rst_n in the shift, against the protocol, so that the check must fail.
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #0.5;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    if ($value$plusargs("reset_pulse=%d", pulse_cycle)) begin
      repeat (pulse_cycle + 1) @(negedge tck);
      $display("core_rst_n: pulsed low for 4 tck cycles from cycle %0d (%0t), a bad input", pulse_cycle, $realtime);
      core_rst_n = 1'b0;
      repeat (4) @(negedge tck);
      core_rst_n = 1'b1;
    end
  end

  kantele_acl dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .tck(tck),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tap_trst_n(tap_trst_n),
    .in_tdata(512'd0),
    .in_tkeep(4'd0),
    .in_tuser(4'd0),
    .in_tvalid(1'b0),
    .in_tready(),
    .out_tdata(),
    .out_tvalid(),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_rdata(),
    .pwr_slice_en(pwr_slice_en),
    .pwr_slice_good(1'b0),
    .tap_select(1'b0),
    .tap_capture(1'b0),
    .tap_shift(1'b0),
    .tap_update(1'b0),
    .tap_tdi(1'b0),
    .tap_tdo(),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(
    .CHAINS(acl_pkg::SCAN_PORTS)
  ) u_check (
    .tck(tck),
    .scan_out(scan_out),
    .power_kept(pwr_slice_en),
    .resets_kept(core_rst_n & cfg_rst_n & tap_trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in)
  );

endmodule
