// Off-and-on four-state testbench
`timescale 1ns/1ps

module off_on_sim_top;

  import acl_pkg::*;

  localparam int RECORDS = 8192;
  localparam int VERDICTS = 1024;
  localparam int PHASES = 8;
  localparam int RAIL_FAIL_PHASE = 7;
  localparam int CFG_TIMEOUT = 2000;
  localparam int STALL_LIMIT = 2000;
  localparam int VERDICT_WAIT = 4000;
  localparam int SHORT_OFF_CYCLES = 800;
  localparam real CHARGE_NS = 150.0;
  localparam real DISCHARGE_NS = 300.0;
  localparam real RAIL_HOLD_NS = 5.0;
  localparam real WATCHDOG_NS = 400000.0;

  localparam logic [3:0] RECORD_END = 4'd0;
  localparam logic [3:0] RECORD_TABLE = 4'd1;
  localparam logic [3:0] RECORD_CLEAR = 4'd2;
  localparam logic [3:0] RECORD_FIRST = 4'd3;
  localparam logic [3:0] RECORD_WORD = 4'd4;
  localparam logic [3:0] RECORD_PHASE = 4'd5;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;

  // Ports
  logic [511:0] in_tdata = '0;
  logic [3:0]   in_tkeep = '0;
  logic [3:0]   in_tuser = '0;
  logic         in_tvalid = 1'b0;
  wire          in_tready;
  wire [159:0]  out_tdata;
  wire          out_tvalid;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire          pwr_slice_en;
  logic         pwr_slice_good = 1'b0;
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
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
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
    .tap_select(1'b0),
    .tap_capture(1'b0),
    .tap_shift(1'b0),
    .tap_update(1'b0),
    .tap_tdi(1'b0),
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
    if (failures < 20) begin
      $display("%t: ERROR %s", $realtime, message);
    end
    failures++;
  endfunction

  // Slice hierarchy, written by off_on_sim.py from the netlists
  `include "off_on_paths.svh"

  // Slice rail
  // The slices count as off from the fall of pwr_slice_en until the rail is
  // good again with the enable high. While a short off holds the charge the
  // slices still count as off, so the clamps alone must stop their outputs.
  logic slices_off = 1'b1;
  bit   hold_charge = 1'b0;
  bit   rail_fault = 1'b0;
  bit   charged = 1'b0;
  real  on_ns = 0.0;
  real  off_ns = 0.0;
  int   power_downs = 0;
  int   power_ups = 0;

  always begin
    #1.0;
    if (pwr_slice_en === 1'b1) begin
      off_ns = 0.0;
      on_ns += 1.0;
      if (on_ns >= CHARGE_NS) begin
        charged = 1'b1;
      end
    end else begin
      on_ns = 0.0;
      off_ns += 1.0;
      if (off_ns >= DISCHARGE_NS && !hold_charge) begin
        charged = 1'b0;
      end
    end
    pwr_slice_good = charged && !rail_fault;
  end

  initial begin
    corrupt_slices();
  end

  task automatic power_down();
    if (!slices_off) begin
      slices_off = 1'b1;
      corrupt_slices();
      power_downs++;
      $display("%t: slices off, every slice flop, SRAM word and output unknown", $realtime);
    end
  endtask

  always @(negedge pwr_slice_en) begin
    power_down();
  end

  // A failing rail is taken to hold the slice state for RAIL_HOLD_NS after
  // pwr_slice_good falls, which covers the synchronizer and the clamp step.
  always @(negedge pwr_slice_good) begin
    if (rail_fault) begin
      #RAIL_HOLD_NS;
      power_down();
    end
  end

  always @(posedge pwr_slice_good) begin
    if (pwr_slice_en === 1'b1 && slices_off) begin
      slices_off = 1'b0;
      restore_slices();
      power_ups++;
      $display("%t: slice rail good, slice state left unknown for the reset", $realtime);
    end
  end

  // Top state
  // Every top flop counts itself while its output is unknown, and reports
  // when it turns unknown while watch_state is set.
  int flops_unknown = 0;
  int flops_turned_unknown = 0;
  bit watch_state = 1'b0;

  event list_unknown;

  // Power-up values of the top flops without reset
  // The always-on rail is taken as powered from the start, so its flops
  // without reset hold 0 or 1 rather than the kit model's unknown. Each one
  // still unknown at the reset release takes a value from power_up_seed.
  int   power_up_seed = 1;
  int   power_up_values = 0;
  event power_up;

  // Block outputs
  // The verdict register has no reset, so out_tdata is checked from the
  // first verdict on.
  bit   watch_outputs = 1'b0;
  bit   watch_data = 1'b0;
  int   outputs_unknown = 0;
  longint cycle = 0;

  always @(negedge core_clk) begin
    cycle++;
    if (out_tvalid === 1'b1) begin
      watch_data = 1'b1;
    end
    if (watch_outputs) begin
      if ((^{in_tready, out_tvalid, cfg_ack, cfg_rdata, pwr_slice_en, tap_tdo, scan_out}) === 1'bx
          || (watch_data && (^out_tdata) === 1'bx)) begin
        if (outputs_unknown < 10) begin
          $display("%t: unknown output in_tready %b out_tvalid %b cfg_ack %b pwr_slice_en %b tap_tdo %b out_tdata %h cfg_rdata %h scan_out %h",
                   $realtime, in_tready, out_tvalid, cfg_ack, pwr_slice_en, tap_tdo, out_tdata, cfg_rdata, scan_out);
        end
        outputs_unknown++;
      end
    end
  end

  // Stimulus and expected verdicts
  logic [151:0] records [RECORDS];
  logic [159:0] expected [VERDICTS];
  logic [159:0] expected_rail_fail [VERDICTS];
  int           verdicts_expected;
  int           phase_first [PHASES];
  int           phase_packets [PHASES];
  int           phase_start [PHASES];

  // Compare every verdict with the model in order
  // Around a rail failure a packet is classified, carries rail_fail, or
  // takes the bypass, in that order over the packets.
  int verdicts_seen = 0;
  int mismatches = 0;
  int bypass_seen = 0;
  int rail_fail_stage = 0;
  int rail_fail_kinds [3] = '{0, 0, 0};

  always @(negedge core_clk) begin
    logic [159:0] plain_bypass;
    int kind;
    if (watch_outputs && out_tvalid === 1'b1) begin
      plain_bypass = expected_rail_fail[verdicts_seen];
      plain_bypass[128 + STATUS_RAIL_FAIL] = 1'b0;
      kind = -1;
      if (out_tdata === expected[verdicts_seen]) begin
        kind = 0;
      end else if (out_tdata === expected_rail_fail[verdicts_seen]) begin
        kind = 1;
      end else if (out_tdata === plain_bypass) begin
        kind = 2;
      end
      if (verdicts_seen >= verdicts_expected) begin
        fail($sformatf("verdict %h beyond the %0d expected", out_tdata, verdicts_expected));
      end else if (verdicts_seen >= phase_first[RAIL_FAIL_PHASE]) begin
        if (kind < rail_fail_stage) begin
          mismatches++;
          fail($sformatf("verdict %0d is %h, model %h, %h or %h after rail failure stage %0d", verdicts_seen,
                         out_tdata, expected[verdicts_seen], expected_rail_fail[verdicts_seen], plain_bypass,
                         rail_fail_stage));
        end else begin
          rail_fail_stage = kind;
          rail_fail_kinds[kind]++;
        end
      end else if (kind != 0) begin
        mismatches++;
        fail($sformatf("verdict %0d is %h, model %h", verdicts_seen, out_tdata, expected[verdicts_seen]));
      end
      if (out_tdata[128 + STATUS_BYPASS] === 1'b1) begin
        bypass_seen++;
      end
      verdicts_seen++;
    end
  end

  // Read the files and index the phases
  task automatic load_files();
    string stimulus_file;
    string expected_file;
    string rail_fail_file;
    int record_count;
    int phase;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("rail_fail=%s", rail_fail_file) || !$value$plusargs("records=%d", record_count)
        || !$value$plusargs("verdicts=%d", verdicts_expected) || record_count > RECORDS || verdicts_expected > VERDICTS) begin
      $display("FAIL off-on: +stimulus, +expected, +rail_fail, +records and +verdicts are needed, within %0d and %0d",
               RECORDS, VERDICTS);
      $finish;
    end
    for (int i = 0; i < RECORDS; i++) begin
      records[i] = '0;
    end
    $readmemh(stimulus_file, records, 0, record_count - 1);
    $readmemh(expected_file, expected, 0, verdicts_expected - 1);
    $readmemh(rail_fail_file, expected_rail_fail, 0, verdicts_expected - 1);
    for (int p = 0; p < PHASES; p++) begin
      phase_packets[p] = 0;
      phase_start[p] = -1;
    end
    phase = -1;
    for (int i = 0; i < RECORDS && records[i][151:148] != RECORD_END; i++) begin
      if (records[i][151:148] == RECORD_PHASE) begin
        phase = records[i][143:128];
        phase_start[phase] = i + 1;
        phase_first[phase] = (phase == 0) ? 0 : phase_first[phase - 1] + phase_packets[phase - 1];
      end else if (records[i][151:148] == RECORD_FIRST) begin
        phase_packets[phase]++;
      end
    end
    for (int p = 0; p < PHASES; p++) begin
      if (phase_start[p] < 0) begin
        $display("FAIL off-on: stimulus has no phase %0d", p);
        $finish;
      end
    end
    $display("%t: stimulus read, %0d verdicts expected", $realtime, verdicts_expected);
  endtask

  // Register port master
  int last_access_cycles;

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
    last_access_cycles = waited;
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

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  // Poll STATUS for a power state and slice ready bits
  task automatic wait_power_state(logic [2:0] state, logic [3:0] ready, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[2:0] === state && status[6:3] === ready) begin
        $display("%t: %s, STATUS %h", $realtime, what, status);
        return;
      end
    end
    fail($sformatf("%s: STATUS stays %h, waiting for state %0d ready %h", what, status, state, ready));
  endtask

  // Load the table writes of a phase
  logic [31:0] staged [4];

  task automatic load_phase(int phase);
    int writes;
    int words;
    logic [3:0] code;
    logic [15:0] index;
    logic [127:0] data;
    logic [31:0] command;
    writes = 0;
    for (int i = phase_start[phase]; records[i][151:148] == RECORD_TABLE || records[i][151:148] == RECORD_CLEAR; i++) begin
      if (records[i][151:148] == RECORD_TABLE) begin
        {code, index, data} = records[i][147:0];
        words = (code == TABLE_ACTION) ? 4 : (code == TABLE_PREFIX || code == TABLE_COMBINATION) ? 2 : 1;

        // Stage the words that differ, then write the entry
        for (int w = 0; w < words; w++) begin
          if (staged[w] !== data[32*w +: 32]) begin
            reg_write(ADDR_DATA0 + 16'(w), data[32*w +: 32]);
            staged[w] = data[32*w +: 32];
          end
        end
        command = '0;
        command[31] = 1'b1;
        command[18:16] = code[2:0];
        command[8:0] = index[8:0];
        reg_write(ADDR_TABLE, command);
        reg_expect(ADDR_STATUS, 32'b0, 32'h200, $sformatf("STATUS[9] after writing table %0d entry %0d", code, index));
        writes++;
      end
    end
    $display("%t: phase %0d, %0d table entries written", $realtime, phase, writes);
  endtask

  // Pack the packets of a phase into beats and send them
  logic [511:0] beat_data [$];
  logic [3:0]   beat_keep [$];
  logic [3:0]   beat_user [$];
  int           beat_gap [$];

  task automatic send_phase(int phase);
    logic [511:0] data;
    logic [3:0] keep;
    logic [3:0] user;
    int lanes;
    int gap;
    int stalled;
    logic [3:0] kind;
    beat_data.delete();
    beat_keep.delete();
    beat_user.delete();
    beat_gap.delete();
    data = '0;
    keep = '0;
    user = '0;
    lanes = 0;
    gap = 0;

    // At most one first word a beat, and a gap starts a new beat
    for (int i = phase_start[phase]; records[i][151:148] == RECORD_FIRST || records[i][151:148] == RECORD_WORD; i++) begin
      kind = records[i][151:148];
      if (lanes == 4 || (kind == RECORD_FIRST && (user != 0 || records[i][143:128] != 0))) begin
        if (lanes != 0) begin
          beat_data.push_back(data);
          beat_keep.push_back(keep);
          beat_user.push_back(user);
          beat_gap.push_back(gap);
          gap = 0;
        end
        data = '0;
        keep = '0;
        user = '0;
        lanes = 0;
      end
      if (kind == RECORD_FIRST) begin
        gap += records[i][143:128];
        user[lanes] = 1'b1;
      end
      data[128*lanes +: 128] = records[i][127:0];
      keep[lanes] = 1'b1;
      lanes++;
    end
    if (lanes != 0) begin
      beat_data.push_back(data);
      beat_keep.push_back(keep);
      beat_user.push_back(user);
      beat_gap.push_back(gap);
    end
    $display("%t: phase %0d, sending %0d packets in %0d beats", $realtime, phase, phase_packets[phase], beat_data.size());

    // Drive each beat until in_tready takes it
    for (int b = 0; b < beat_data.size(); b++) begin
      repeat (beat_gap[b]) @(posedge core_clk);
      #0.1;
      in_tdata = beat_data[b];
      in_tkeep = beat_keep[b];
      in_tuser = beat_user[b];
      in_tvalid = 1'b1;
      stalled = 0;
      do begin
        @(posedge core_clk);
        stalled++;
      end while (in_tready !== 1'b1 && stalled <= STALL_LIMIT);
      if (stalled > STALL_LIMIT) begin
        fail($sformatf("in_tready low for %0d cycles in phase %0d", STALL_LIMIT, phase));
        break;
      end
      #0.1;
      in_tvalid = 1'b0;
      in_tkeep = '0;
      in_tuser = '0;
      in_tdata = '0;
    end
  endtask

  // Wait for the verdicts of every phase up to this one
  task automatic wait_verdicts(int phase);
    int target;
    int waited;
    target = phase_first[phase] + phase_packets[phase];
    waited = 0;
    while (verdicts_seen < target && waited < VERDICT_WAIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (verdicts_seen < target) begin
      fail($sformatf("phase %0d: %0d of %0d verdicts after %0d cycles", phase, verdicts_seen, target, VERDICT_WAIT));
    end
  endtask

  // Report the checks after a step

  task automatic check_step(string name);
    int words;
    words = top_sram_unknown();
    $display("%t: step %s: %0d top flops unknown, %0d turned unknown, %0d top SRAM words unknown, %0d unknown output samples, %0d of %0d verdicts, %0d mismatches",
             $realtime, name, flops_unknown, flops_turned_unknown, words, outputs_unknown,
             verdicts_seen, verdicts_expected, mismatches);
    if (flops_turned_unknown != 0) begin
      fail($sformatf("%s: %0d top flops turned unknown", name, flops_turned_unknown));
    end
    if (words != 0) begin
      fail($sformatf("%s: %0d top SRAM words unknown", name, words));
    end
    if (outputs_unknown != 0) begin
      fail($sformatf("%s: %0d samples with an unknown output", name, outputs_unknown));
    end

    // Stop at the first step that failed, since unknowns slow the run down
    if (failures != 0) begin
      $display("FAIL off-on: %0d errors by step %s", failures, name);
      $finish;
    end
  endtask

  initial begin
    #WATCHDOG_NS;
    $display("FAIL off-on: time-out at %0.1f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    logic [31:0] status;
    int short_off_start;
    realtime fall;
    $timeformat(-9, 2, " ns", 12);
    load_files();
    for (int w = 0; w < 4; w++) begin
      staged[w] = 32'b0;
    end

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
    $display("%t: resets released", $realtime);
    void'($value$plusargs("seed=%d", power_up_seed));
    $display("%t: power-up values of the top flops without reset from seed %0d", $realtime, power_up_seed);
    -> power_up;
    #0.01;
    $display("%t: %0d top flops without reset were unknown and took a power-up value", $realtime, power_up_values);
    repeat (4) @(posedge core_clk);
    watch_outputs = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(ADDR_STATUS, {29'b0, POWER_OFF}, 32'h7, "state after reset");

    // Wait for the clear of the top SRAMs
    status = 32'h100;
    for (int i = 0; i < 200 && status[8] !== 1'b0; i++) begin
      reg_read(ADDR_STATUS, status);
    end
    if (status[8] !== 1'b0) begin
      fail($sformatf("top SRAM clear not done, STATUS %h", status));
    end
    check_step("reset");

    // Power the slices on the first time
    reg_write(ADDR_POWER, 32'd1);
    wait_power_state(POWER_ON, 4'hF, 600, "slices on and ready");
    check_step("first on");

    // Load the first rule set and classify
    load_phase(0);
    reg_write(ADDR_CONTROL, 32'd1);
    send_phase(1);
    wait_verdicts(1);
    check_step("classified under the first rule set");

    // Watch every top flop from here on
    watch_state = 1'b1;
    $display("%t: watching %0d top flops, latches and clock gates, %0d of them unknown since reset",
             $realtime, TOP_FLOPS, flops_unknown);
    -> list_unknown;

    // Power off by the register port, with the rail kept charged
    hold_charge = 1'b1;
    reg_write(ADDR_POWER, 32'd0);
    if (pwr_slice_en !== 1'b0) begin
      fail("pwr_slice_en high after the off request was acknowledged");
    end
    reg_expect(ADDR_STATUS, {29'b0, POWER_OFF}, 32'h7, "state after off");
    reg_expect(ADDR_CONTROL, 32'b0, 32'h1, "CONTROL.enable after off");
    short_off_start = cycle;
    send_phase(2);
    wait_verdicts(2);
    check_step("bypass while off");

    // Ask for on while pwr_slice_good is still high
    reg_write(ADDR_POWER, 32'd1);
    $display("%t: on request acknowledged after %0d cfg_clk cycles", $realtime, last_access_cycles);
    if (last_access_cycles > 24) begin
      fail($sformatf("on request took %0d cfg_clk cycles", last_access_cycles));
    end
    reg_expect(ADDR_STATUS, {29'b0, POWER_WAIT_LOW}, 32'h7, "state of an on request with the rail still good");
    fork
      send_phase(3);
      begin
        while (cycle - short_off_start < SHORT_OFF_CYCLES) begin
          @(posedge core_clk);
          if (pwr_slice_en !== 1'b0) begin
            fail("pwr_slice_en rose before pwr_slice_good was seen low");
            break;
          end
          if (pwr_slice_good !== 1'b1) begin
            fail("pwr_slice_good fell during the short off");
            break;
          end
        end
      end
    join
    wait_verdicts(3);
    reg_expect(ADDR_STATUS, {29'b0, POWER_WAIT_LOW}, 32'h7, "state after a long wait with the rail good");
    check_step("bypass while waiting for rail low");

    // Let the rail discharge, then power up under bypass traffic
    hold_charge = 1'b0;
    fork
      send_phase(4);
      begin
        wait (pwr_slice_good === 1'b0);
        fall = $realtime;
        $display("%t: pwr_slice_good low", $realtime);
        wait (pwr_slice_en === 1'b1);
        $display("%t: pwr_slice_en high %0.1f ns after the rail fell", $realtime, $realtime - fall);
        if ($realtime - fall > 100.0) begin
          fail("pwr_slice_en late after the rail fell");
        end
        wait_power_state(POWER_ON, 4'hF, 600, "slices on and ready again");
      end
    join
    wait_verdicts(4);
    reg_expect(ADDR_CONTROL, 32'b0, 32'h1, "CONTROL.enable after the on sequence");
    reg_expect(ADDR_STATUS, 32'b0, 32'h80, "STATUS[7] after the on sequence");
    check_step("bypass through the on sequence");

    // Reload a small rule set and classify again
    load_phase(5);
    reg_write(ADDR_CONTROL, 32'd1);
    send_phase(6);
    wait_verdicts(6);
    check_step("classified after the reload");

    // Fail the rail under classified traffic
    fork
      send_phase(RAIL_FAIL_PHASE);
      begin
        repeat (40) @(posedge core_clk);
        rail_fault = 1'b1;
        $display("%t: rail failure, pwr_slice_good low", $realtime);
        wait_power_state(POWER_OFF, 4'h0, 100, "slices off after the rail failure");
      end
    join
    wait_verdicts(RAIL_FAIL_PHASE);
    repeat (50) @(posedge core_clk);
    reg_expect(ADDR_STATUS, 32'h80, 32'h80, "STATUS[7] after the rail failure");
    reg_expect(ADDR_CONTROL, 32'b0, 32'h1, "CONTROL.enable after the rail failure");
    if (pwr_slice_en !== 1'b0) begin
      fail("pwr_slice_en high after the rail failure");
    end
    $display("%t: around the rail failure %0d verdicts classified, %0d with rail_fail, %0d bypass",
             $realtime, rail_fail_kinds[0], rail_fail_kinds[1], rail_fail_kinds[2]);
    if (rail_fail_kinds[1] == 0 || rail_fail_kinds[2] == 0) begin
      fail("no verdict carried rail_fail, or none took the bypass after it");
    end
    check_step("rail failure");

    // End on one verdict line
    if (power_downs != 2 || power_ups != 2) begin
      fail($sformatf("%0d power downs and %0d power ups, expected 2 and 2", power_downs, power_ups));
    end
    if (verdicts_seen != verdicts_expected) begin
      fail($sformatf("%0d verdicts, %0d expected", verdicts_seen, verdicts_expected));
    end
    if (failures == 0) begin
      $display("PASS off-on: %0d verdicts match the model (%0d bypass), no unknown at the outputs or in %0d watched top flops",
               verdicts_seen, bypass_seen, TOP_FLOPS);
    end else begin
      $display("FAIL off-on: %0d errors", failures);
    end
    $finish;
  end

endmodule
