// Four-state reset testbench
`timescale 1ns/1ps

// Slice partition
// The slice reset comes from the power controller, which holds it for 16
// cycles, so that is the slice's shortest reset.
module four_state_sim_slice;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 600;

  logic                               core_clk = 1'b0;
  logic                               rst_n = 1'b1;
  logic                               vrd_valid;
  logic                               rsp_valid;
  logic                               consumed;
  logic                               ready;
  logic                               bist_done;
  logic [acl_pkg::SLICE_CHAINS-1:0]   scan_out;
  int                                 unknown;
  int                                 samples;
  logic                               watching = 1'b0;

  always #0.48 core_clk = ~core_clk;

  // Hold the link idle: no lane masked and no command, its data unknown
  acl_slice dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .link_data(256'bx),
    .link_first(4'bx),
    .link_len(8'bx),
    .link_sl(8'bx),
    .link_cmd(acl_pkg::LINK_ELEMENT),
    .link_lane(2'bx),
    .link_mask(4'b0),
    .link_select(1'b0),
    .vrd_valid(vrd_valid),
    .vrd_priority(),
    .vrd_rule(),
    .rsp_valid(rsp_valid),
    .rsp_data(),
    .consumed(consumed),
    .ready(ready),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Check every control output on each falling edge after reset
  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      if ((^{vrd_valid, rsp_valid, consumed, ready, bist_done, scan_out}) === 1'bx) begin
        if (unknown < 10) begin
          $display("%t: unknown output vrd_valid %b rsp_valid %b consumed %b ready %b bist_done %b scan_out %b",
                   $realtime, vrd_valid, rsp_valid, consumed, ready, bist_done, scan_out);
        end
        unknown++;
      end
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 10);
    unknown = 0;
    samples = 0;

    // Start from unknown state, then hold reset for its minimum length
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    $display("%t: before reset vrd_valid %b rsp_valid %b consumed %b ready %b bist_done %b scan_out %b",
             $realtime, vrd_valid, rsp_valid, consumed, ready, bist_done, scan_out);
    rst_n = 1'b0;
    $display("%t: rst_n low for %0d cycles", $realtime, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    $display("%t: rst_n released", $realtime);

    // Watch the outputs through the SRAM clear and beyond
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    $display("%t: ready %b after %0d cycles", $realtime, ready, WATCH_CYCLES);
    if (samples == 0) begin
      $display("FAIL four-state: no output was sampled");
    end else if (unknown != 0) begin
      $display("FAIL four-state: %0d of %0d samples had an unknown control output", unknown, samples);
    end else begin
      $display("PASS four-state: %0d samples, every control output known after reset", samples);
    end
    $finish;
  end

endmodule

// Block top
module four_state_sim_top;

  localparam int CORE_RESET = 4;
  localparam int CFG_RESET = 4;
  localparam int TAP_RESET = 4;
  localparam int WATCH_CYCLES = 1000;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        tap_trst_n = 1'b1;
  logic        in_tready;
  logic        out_tvalid;
  logic        cfg_ack;
  logic        tap_tdo;
  logic        pwr_slice_en;
  logic [acl_pkg::SCAN_PORTS-1:0] scan_out;
  int          unknown;
  int          samples;
  logic        watching = 1'b0;

  always #0.48 core_clk = ~core_clk;
  always #2 cfg_clk = ~cfg_clk;
  always #5 tck = ~tck;

  kantele_acl dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .tck(tck),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tap_trst_n(tap_trst_n),
    .in_tdata(512'bx),
    .in_tkeep(4'bx),
    .in_tuser(4'bx),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .out_tdata(),
    .out_tvalid(out_tvalid),
    .cfg_req(1'b0),
    .cfg_write(1'bx),
    .cfg_addr(16'bx),
    .cfg_wdata(32'bx),
    .cfg_ack(cfg_ack),
    .cfg_rdata(),
    .pwr_slice_en(pwr_slice_en),
    .pwr_slice_good(1'b0),
    .tap_select(1'b0),
    .tap_capture(1'b0),
    .tap_shift(1'b0),
    .tap_update(1'b0),
    .tap_tdi(1'bx),
    .tap_tdo(tap_tdo),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Check every control output on each falling core edge after reset
  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      if ((^{in_tready, out_tvalid, cfg_ack, tap_tdo, pwr_slice_en, scan_out}) === 1'bx) begin
        if (unknown < 10) begin
          $display("%t: unknown output in_tready %b out_tvalid %b cfg_ack %b tap_tdo %b pwr_slice_en %b scan_out %h",
                   $realtime, in_tready, out_tvalid, cfg_ack, tap_tdo, pwr_slice_en, scan_out);
        end
        unknown++;
      end
    end
  end

  // Assert the three resets together and release each after its minimum
  // length in its own clock. They must overlap, because a reset of one domain
  // alone leaves the crossings from the other domains unknown here.
  initial begin
    #1.92;
    $display("%t: before reset in_tready %b out_tvalid %b cfg_ack %b tap_tdo %b pwr_slice_en %b",
             $realtime, in_tready, out_tvalid, cfg_ack, tap_tdo, pwr_slice_en);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    $display("%t: resets asserted", $realtime);
  end

  initial begin
    wait (core_rst_n === 1'b0);
    repeat (CORE_RESET) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("%t: core_rst_n released after %0d core_clk cycles", $realtime, CORE_RESET);
  end

  initial begin
    wait (cfg_rst_n === 1'b0);
    repeat (CFG_RESET) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("%t: cfg_rst_n released after %0d cfg_clk cycles", $realtime, CFG_RESET);
  end

  initial begin
    wait (tap_trst_n === 1'b0);
    repeat (TAP_RESET) @(posedge tck);
    @(negedge tck);
    tap_trst_n = 1'b1;
    $display("%t: tap_trst_n released after %0d tck cycles", $realtime, TAP_RESET);
  end

  initial begin
    $timeformat(-9, 2, " ns", 10);
    unknown = 0;
    samples = 0;

    // Start watching once the last reset, on tck, has been released
    wait (tap_trst_n === 1'b0);
    wait (tap_trst_n === 1'b1);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    $display("%t: watched %0d core_clk cycles", $realtime, WATCH_CYCLES);
    if (samples == 0) begin
      $display("FAIL four-state: no output was sampled");
    end else if (unknown != 0) begin
      $display("FAIL four-state: %0d of %0d samples had an unknown control output", unknown, samples);
    end else begin
      $display("PASS four-state: %0d samples, every control output known after reset", samples);
    end
    $finish;
  end

endmodule
