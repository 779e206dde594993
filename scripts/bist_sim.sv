// Memory BIST testbench
`timescale 1ns/1ps

module bist_sim_top;

  import acl_pkg::*;

  localparam int TDR_BITS = 21;
  localparam int CFG_TIMEOUT = 2000;
  localparam int POLL_LIMIT = 40;
  localparam real CHARGE_NS = 150.0;
  localparam real DISCHARGE_NS = 300.0;
  localparam real WATCHDOG_NS = 40000.0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;

  // Ports
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire          in_tready;
  wire          out_tvalid;
  wire [159:0]  out_tdata;
  wire          pwr_slice_en;
  logic         pwr_slice_good = 1'b0;
  logic         tap_select = 1'b0;
  logic         tap_capture = 1'b0;
  logic         tap_shift = 1'b0;
  logic         tap_update = 1'b0;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;
  wire [SCAN_PORTS-1:0] scan_out;

  always #0.48 core_clk = ~core_clk;

  initial begin
    #0.13;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  initial begin
    #0.31;
    forever #5.0 tck = ~tck;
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
    .in_tready(in_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .pwr_slice_en(pwr_slice_en),
    .pwr_slice_good(pwr_slice_good),
    .tap_select(tap_select),
    .tap_capture(tap_capture),
    .tap_shift(tap_shift),
    .tap_update(tap_update),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Flush the log so that progress shows while the run goes
  always #500.0 $fflush();

  // Failures
  int failures = 0;

  function automatic void fail(string message);
    if (failures < 40) begin
      $display("%t: ERROR %s", $realtime, message);
    end
    failures++;
  endfunction

  // SRAM hierarchy, written by bist_sim.py from the netlists
  `include "bist_paths.svh"

  // Core cycles since the reset release
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  // Slice rail
  // The rail charges CHARGE_NS after pwr_slice_en rises and discharges
  // DISCHARGE_NS after it falls. Until it is good with the enable high, every
  // slice output is unknown, so only the clamps keep the top known.
  bit slices_off = 1'b1;

  always @(posedge pwr_slice_en) begin
    #CHARGE_NS;
    if (pwr_slice_en === 1'b1) begin
      pwr_slice_good = 1'b1;
    end
  end

  always @(negedge pwr_slice_en) begin
    if (!slices_off) begin
      slices_off = 1'b1;
      slices_unknown();
      $display("%t: rail: pwr_slice_en fell, slice outputs unknown", $realtime);
    end
    #DISCHARGE_NS;
    if (pwr_slice_en !== 1'b1) begin
      pwr_slice_good = 1'b0;
    end
  end

  always @(posedge pwr_slice_good) begin
    if (pwr_slice_en === 1'b1 && slices_off) begin
      slices_off = 1'b0;
      slices_released();
      $display("%t: rail: pwr_slice_good rose, slice outputs released", $realtime);
    end
  end

  // Register port master
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    #1.0;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    rdata = 'x;
    while (cfg_ack !== 1'b1 && waited <= CFG_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited > CFG_TIMEOUT) begin
      fail($sformatf("register access to %h not acknowledged in %0d cfg_clk cycles", address, CFG_TIMEOUT));
      cfg_req = 1'b0;
      return;
    end
    rdata = cfg_rdata;
    #1.0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited <= CFG_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited > CFG_TIMEOUT) begin
      fail("cfg_ack did not fall");
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    cfg_access(1'b1, address, data, rdata);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'b0, data);
  endtask

  // Poll STATUS until the power state, ready bits and busy bit match
  task automatic wait_status(logic [2:0] state, logic [3:0] ready, logic busy, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[2:0] === state && status[6:3] === ready && status[8] === busy) begin
        $display("%t: %s, STATUS %h at core cycle %0d", $realtime, what, status, cycle);
        return;
      end
    end
    fail($sformatf("%s: STATUS stays %h, waiting for state %0d, ready %b, busy %b", what, status, state, ready, busy));
  endtask

  // One pass through the data register column of the TAP controller
  // Inputs change on the falling tck edge and the block samples them on the
  // rising one. tap_tdo is taken on the falling edge, as the TAP retimes it.
  int scans = 0;
  logic ready_at_capture;

  task automatic dr_scan(input logic [TDR_BITS-1:0] data_in, output logic [TDR_BITS-1:0] data_out, input bit show);
    @(negedge tck);
    tap_capture = 1'b1;
    @(negedge tck);
    ready_at_capture = in_tready;
    tap_capture = 1'b0;
    tap_shift = 1'b1;
    for (int k = 0; k < TDR_BITS; k++) begin
      data_out[k] = tap_tdo;
      tap_tdi = data_in[k];
      @(negedge tck);
    end
    tap_shift = 1'b0;
    tap_tdi = 1'b0;
    @(negedge tck);
    tap_update = 1'b1;
    @(negedge tck);
    tap_update = 1'b0;
    scans++;
    if (show) begin
      $display("%t: TAP: Capture-DR, Shift-DR of %0d bits with %06h, Exit1-DR, Update-DR, Run-Test/Idle",
               $realtime, TDR_BITS, data_in);
    end
    if ((^data_out) === 1'bx) begin
      fail($sformatf("tap_tdo unknown during Shift-DR, read %b", data_out));
    end
  endtask

  // Print a captured value field by field
  function automatic string tdr_text(logic [TDR_BITS-1:0] value);
    return $sformatf("busy %b, done %b, fail %05h", value[0], value[1], value[20:2]);
  endfunction

  // Name the SRAMs of a mask, or give their numbers when there are many
  function automatic string sram_list(logic [SRAMS-1:0] mask);
    string text;
    int count;
    text = "";
    count = 0;
    for (int i = 0; i < SRAMS; i++) begin
      if (mask[i] === 1'b1) begin
        count++;
      end
    end
    for (int i = 0; i < SRAMS; i++) begin
      if (mask[i] !== 1'b1) begin
        continue;
      end
      if (count > 4) begin
        text = {text, $sformatf(" %0d", i)};
      end else begin
        text = {text, $sformatf(", %0d %s", i, sram_name(i))};
      end
    end
    if (count == 0) begin
      return "none";
    end
    if (count > 4) begin
      return {"SRAMs", text};
    end
    return text.substr(2, text.len() - 1);
  endfunction

  initial begin
    #WATCHDOG_NS;
    $display("FAIL bist: time-out at %0.1f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic [TDR_BITS-1:0] value;
    logic [SRAMS-1:0] expected_fail;
    logic [SRAMS-1:0] tested;
    int slices_on;
    int stuck_sram;
    int stuck_address;
    int stuck_bit;
    int stuck_value;
    int start_writes [SRAMS];
    int start_reads [SRAMS];
    int start_unknown [SRAMS];
    int unknown;
    int writes;
    int reads;
    int words;
    longint start_cycle;
    longint busy_cycle;
    longint done_cycle;
    bit busy_seen;
    bit done_seen;
    logic last_ready;
    $timeformat(-9, 2, " ns", 12);

    // Read the run's settings
    if (!$value$plusargs("slices_on=%d", slices_on) || !$value$plusargs("expect_fail=%h", expected_fail)) begin
      $display("FAIL bist: +slices_on and +expect_fail are needed");
      $finish;
    end
    if (!$value$plusargs("stuck_sram=%d", stuck_sram)) begin
      stuck_sram = -1;
    end
    if (stuck_sram >= SRAMS) begin
      $display("FAIL bist: +stuck_sram=%0d, the block has %0d SRAMs", stuck_sram, SRAMS);
      $finish;
    end
    if (stuck_sram >= 0) begin
      if (!$value$plusargs("stuck_address=%d", stuck_address) || !$value$plusargs("stuck_bit=%d", stuck_bit)
          || !$value$plusargs("stuck_value=%d", stuck_value)) begin
        $display("FAIL bist: +stuck_sram needs +stuck_address, +stuck_bit and +stuck_value");
        $finish;
      end
      plant_stuck(stuck_sram, stuck_address, stuck_bit, stuck_value[0]);
      $display("%t: fault: SRAM %0d %s, word %0d bit %0d stuck at %0d", $realtime, stuck_sram,
               sram_name(stuck_sram), stuck_address, stuck_bit, stuck_value);
    end
    tested = slices_on ? '1 : TOP_SRAMS;
    $display("%t: run: slices %s, expected fail bits %05h (%s)", $realtime, slices_on ? "On" : "Off",
             expected_fail, sram_list(expected_fail));
    slices_unknown();

    // Reset every domain together for its minimum length
    #2.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    repeat (4) @(posedge tck);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge tck);
    tap_trst_n = 1'b1;
    cycle = 0;
    $display("%t: resets released", $realtime);

    // Wait for the clear of the top SRAMs
    wait_status(POWER_OFF, 4'h0, 1'b0, 400, "top SRAM clear done, slices Off");

    // Power the slices on and wait for their SRAM clear
    if (slices_on) begin
      reg_write(ADDR_POWER, 32'd1);
      $display("%t: POWER written 1", $realtime);
      wait_status(POWER_ON, 4'hF, 1'b0, 600, "slices On and ready");
    end

    // Select the data register and read it before the start
    tap_select = 1'b1;
    $display("%t: TAP: instruction of the BIST data register loaded, tap_select high", $realtime);
    dr_scan('0, value, 1'b1);
    $display("%t: TDR before the start: %s", $realtime, tdr_text(value));
    if (value !== '0) begin
      fail($sformatf("TDR reads %06h before the start, expected 0", value));
    end

    // Start BIST: bit 0 = 1 through Update-DR
    for (int i = 0; i < SRAMS; i++) begin
      start_writes[i] = sram_writes(i);
      start_reads[i] = sram_reads(i);
      start_unknown[i] = sram_unknown_controls(i);
    end
    dr_scan(21'h1, value, 1'b1);
    start_cycle = cycle;
    $display("%t: BIST start: Update-DR with bit 0 set at core cycle %0d", $realtime, start_cycle);

    // Capture and shift out until done is set
    busy_seen = 1'b0;
    done_seen = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !done_seen && failures == 0; poll++) begin
      dr_scan('0, value, 1'b0);
      $display("%t: TDR scan %0d: %s, core cycle %0d", $realtime, scans, tdr_text(value), cycle - start_cycle);
      // Judge in_tready at a capture only when the next one still reads busy,
      // since busy reaches the data register through a synchronizer
      if (value[0] === 1'b1 && busy_seen && last_ready !== 1'b0) begin
        fail($sformatf("in_tready is %b at a capture while BIST is busy", last_ready));
      end
      last_ready = ready_at_capture;
      if (value[0] === 1'b1 && !busy_seen) begin
        busy_seen = 1'b1;
        busy_cycle = cycle - start_cycle;
        $display("%t: BIST phase: busy seen %0d core cycles after the start", $realtime, busy_cycle);
      end
      if (value[1] === 1'b1) begin
        done_seen = 1'b1;
        done_cycle = cycle - start_cycle;
        $display("%t: BIST phase: done seen %0d core cycles after the start", $realtime, done_cycle);
      end
    end
    if (!done_seen) begin
      fail($sformatf("time-out: done not set after %0d scans", POLL_LIMIT));
      $display("FAIL bist: %0d errors", failures);
      $finish;
    end
    if (!busy_seen) begin
      fail("busy was never read before done");
    end
    if (value[0] !== 1'b0) begin
      fail("busy still set with done");
    end

    // Read the fail bits again, which must hold
    dr_scan('0, value, 1'b1);
    $display("%t: fail bits read: %05h (%s)", $realtime, value[20:2], sram_list(value[20:2]));
    $display("%t: fail bits expected: %05h (%s)", $realtime, expected_fail, sram_list(expected_fail));
    if (value[1:0] !== 2'b10) begin
      fail($sformatf("second read after done: %s, expected busy 0 and done 1", tdr_text(value)));
    end
    if (value[20:2] !== expected_fail) begin
      fail($sformatf("fail bits %05h, expected %05h: set %s, missing %s", value[20:2], expected_fail,
                     sram_list(value[20:2] & ~expected_fail), sram_list(expected_fail & ~value[20:2])));
    end

    // Count the accesses of each tested SRAM during the run
    for (int i = 0; i < SRAMS; i++) begin
      writes = sram_writes(i) - start_writes[i];
      reads = sram_reads(i) - start_reads[i];
      unknown = sram_unknown_controls(i) - start_unknown[i];
      words = tested[i] ? sram_words_left(i, stuck_sram == i ? stuck_address : -1, stuck_bit) : 0;
      if (!tested[i]) begin
        $display("%t: SRAM %2d %-40s not tested with the slices Off", $realtime, i, sram_name(i));
        continue;
      end
      $display("%t: SRAM %2d %-40s %5d writes, %5d reads, %0d unknown controls, %0d words not cleared",
               $realtime, i, sram_name(i), writes, reads, unknown, words);
      if (writes != 5 * sram_depth(i) || reads != 5 * sram_depth(i)) begin
        fail($sformatf("SRAM %0d: %0d writes and %0d reads, March C- makes %0d of each", i, writes, reads,
                       5 * sram_depth(i)));
      end
      if (unknown != 0) begin
        fail($sformatf("SRAM %0d: %0d clock edges with an unknown enable", i, unknown));
      end
      if (words != 0) begin
        fail($sformatf("SRAM %0d: %0d words not cleared after BIST", i, words));
      end
    end

    // The slices are ready again after the run
    if (slices_on) begin
      wait_status(POWER_ON, 4'hF, 1'b0, 50, "after BIST, slices On and ready");
    end else begin
      wait_status(POWER_OFF, 4'h0, 1'b0, 50, "after BIST, slices Off");
    end

    if (failures == 0) begin
      $display("PASS bist: fail bits %05h as expected, done after %0d core cycles, %0d TDR scans",
               value[20:2], done_cycle, scans);
    end else begin
      $display("FAIL bist: %0d errors", failures);
    end
    $finish;
  end

endmodule
