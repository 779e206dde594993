// Kantele-ACL top-level testbench
`timescale 1ns/1ps

module tb_kantele_acl;

  import acl_pkg::*;
  import acl_model::*;

  localparam real CFG_PERIOD = 4.0;
  localparam real TCK_PERIOD = 10.0;
  localparam int CFG_TIMEOUT = 8000;
  localparam logic [15:0] ADDR_DATA1 = ADDR_DATA0 + 16'd1;
  localparam logic [15:0] ADDR_DATA2 = ADDR_DATA0 + 16'd2;
  localparam logic [15:0] ADDR_DATA3 = ADDR_DATA0 + 16'd3;

  // Clocks and resets
  real core_period = 0.96;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;
  bit tck_stopped = 1'b0;

  // Ingress and verdicts
  logic [511:0] in_tdata = '0;
  logic [3:0] in_tkeep = '0;
  logic [3:0] in_tuser = '0;
  logic in_tvalid = 1'b0;
  wire in_tready;
  wire [159:0] out_tdata;
  wire out_tvalid;

  // Register port
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // Power, TAP and scan
  wire pwr_slice_en;
  logic pwr_slice_good = 1'b0;
  logic tap_tdi = 1'b0;
  logic tap_select = 1'b0;
  logic tap_capture = 1'b0;
  logic tap_shift = 1'b0;
  logic tap_update = 1'b0;
  wire tap_tdo;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;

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
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_select(tap_select),
    .tap_capture(tap_capture),
    .tap_shift(tap_shift),
    .tap_update(tap_update),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting
  string test_name = "workload";
  int seed = 1;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL [%0.2f ns] %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.2f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic longint gcd(longint first, longint second);
    longint a;
    longint b;
    longint rest;
    a = first;
    b = second;
    for (int i = 0; i < 64 && b != 0; i++) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Start the clocks at phases where no two edges ever meet
  initial begin : clocks
    longint core_half;
    longint cfg_offset;
    longint tck_offset;
    longint cfg_step;
    longint tck_step;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    core_half = longint'(core_period * 500.0 + 0.5);
    cfg_step = gcd(core_half, 2000);
    tck_step = gcd(core_half, 5000);
    for (int i = 0; i < 1000; i++) begin
      cfg_offset = 1000 + longint'($urandom_range(1999));
      if ((cfg_offset - 130) % cfg_step != 0) break;
    end
    for (int i = 0; i < 1000; i++) begin
      tck_offset = 3000 + longint'($urandom_range(4999));
      if ((tck_offset - 130) % tck_step != 0 && (tck_offset - cfg_offset) % 1000 != 0) break;
    end
    fork
      begin
        #0.130;
        forever begin
          core_clk = ~core_clk;
          #(real'(core_half) / 1000.0);
        end
      end
      begin
        #(real'(cfg_offset) / 1000.0);
        forever begin
          cfg_clk = ~cfg_clk;
          #(CFG_PERIOD / 2.0);
        end
      end
      begin
        #(real'(tck_offset) / 1000.0);
        forever begin
          if (!tck_stopped || tck) tck = ~tck;
          #(TCK_PERIOD / 2.0);
        end
      end
    join_none
  end

  // Slice rail regulator
  real rail_charge_ns = 150.0;
  real rail_discharge_ns = 300.0;
  real rail_on_ns = 0.0;
  real rail_off_ns = 0.0;
  bit rail_charged = 1'b0;
  bit rail_fault = 1'b0;

  always begin
    #1.0;
    if (pwr_slice_en === 1'b1) begin
      rail_off_ns = 0.0;
      rail_on_ns += 1.0;
      if (rail_on_ns >= rail_charge_ns) rail_charged = 1'b1;
    end else begin
      rail_on_ns = 0.0;
      rail_off_ns += 1.0;
      if (rail_off_ns >= rail_discharge_ns) rail_charged = 1'b0;
    end
    pwr_slice_good = rail_charged && !rail_fault;
  end

  // Reset and handshake checks
  bit reset_checks = 1'b0;

  always @(posedge core_clk) begin
    if (reset_checks && !core_rst_n) begin
      if (in_tready !== 1'b0) fail("in_tready not low during core_rst_n");
      if (out_tvalid !== 1'b0) fail("out_tvalid not low during core_rst_n");
    end
    if (reset_checks && !scan_mode && scan_out !== '0) fail("scan_out not low in functional mode");
  end

  always @(posedge cfg_clk) begin
    if (reset_checks && !cfg_rst_n && cfg_ack !== 1'b0) fail("cfg_ack not low during cfg_rst_n");
  end

  always @(posedge cfg_ack) begin
    if (reset_checks && !cfg_rst_n) fail("cfg_ack rose during cfg_rst_n");
  end

  always @(posedge tck) begin
    if (reset_checks && !tap_trst_n && tap_tdo !== 1'b0) fail("tap_tdo not low during tap_trst_n");
  end

  realtime ack_rise_time;
  realtime core_fall_time;
  realtime steady_start_ns;
  realtime steady_end_ns;
  real worst_write_ns = 0.0;
  always @(posedge cfg_ack) ack_rise_time = $realtime;

  // Model state
  acl_tables versions [$];
  int version_acked;
  int version_pending = -1;
  acl_registers registers = new;
  acl_ingress ingress = new;
  acl_packet expected [$];
  int classify_state;
  bit slices_usable;
  longint cycle;
  longint cfg_cycle;
  longint rail_fail_from = -1;
  longint rail_fail_until = -1;

  // Verdict statistics
  longint verdicts;
  longint verdicts_classified;
  longint verdicts_rail_fail;
  longint verdicts_truncated;
  longint verdicts_prioritized;
  longint packets_taken;
  int latency_max = -1000;
  int latency_packets;
  int watch_rule = -1;
  bit [127:0] watch_action;
  int watch_hits;

  function automatic acl_tables latest();
    return versions[versions.size() - 1];
  endfunction

  function automatic void add_version(acl_tables tables, bit acked);
    versions.push_back(tables);
    if (acked) version_acked = versions.size() - 1;
  endfunction

  always @(posedge cfg_clk) cfg_cycle++;

  // Outputs mean nothing until the first core reset has acted: the start
  // state of the flops (random in gate-level runs) is not judged
  bit core_reset_acted = 1'b0;

  // Lose every packet in the block at a core reset
  always @(negedge core_rst_n) begin
    acl_tables cleared;
    core_reset_acted = 1'b1;
    expected.delete();
    ingress.reset();
    ingress.stray = 1'b0;
    ingress.format_error = 1'b0;
    ingress.format_discard = 1'b0;
    registers.core_reset();
    classify_state = 0;
    slices_usable = 1'b0;
    if (versions.size() > 0) begin
      cleared = latest().copy();
      cleared.clear_all();
      add_version(cleared, 1'b1);
    end
  end

  // Ingress beats
  typedef struct {
    bit [511:0] data;
    bit [3:0] keep;
    bit [3:0] user;
    int gap;
    int ready_gap;
  } beat_t;

  beat_t beats [$];
  beat_t building;
  int building_lanes;
  bit building_first;
  int next_gap;
  int next_ready_gap;
  int idle_left;
  bit idle_on_ready;
  int ready_low_in_gap;
  bit beat_taken;
  bit ready_at_edge;

  function automatic bit [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void flush_beat();
    if (building_lanes == 0) return;
    for (int lane = building_lanes; lane < 4; lane++) begin
      building.data[128*lane +: 128] = random_word();
      building.keep[lane] = 1'b0;
      building.user[lane] = 1'($urandom_range(1));
    end
    building.gap = next_gap;
    building.ready_gap = next_ready_gap;
    next_gap = 0;
    next_ready_gap = 0;
    beats.push_back(building);
    building_lanes = 0;
    building_first = 1'b0;
    building.keep = '0;
    building.user = '0;
  endfunction

  function automatic void push_word(bit [127:0] word, bit first);
    if (building_lanes == 4 || (first && building_first)) flush_beat();
    building.data[128*building_lanes +: 128] = word;
    building.keep[building_lanes] = 1'b1;
    building.user[building_lanes] = first;
    if (first) building_first = 1'b1;
    building_lanes++;
  endfunction

  // Lane with tkeep low and a random first flag
  function automatic void push_idle_lane();
    if (building_lanes == 4) flush_beat();
    building.data[128*building_lanes +: 128] = random_word();
    building.keep[building_lanes] = 1'b0;
    building.user[building_lanes] = 1'($urandom_range(1));
    building_lanes++;
  endfunction

  function automatic void push_gap(int cycles);
    flush_beat();
    next_gap += cycles;
  endfunction

  // Idle gap counted in cycles with in_tready high, as the gap timer counts them
  function automatic void push_ready_gap(int cycles);
    flush_beat();
    next_ready_gap += cycles;
  endfunction

  function automatic void push_beat(bit [511:0] data, bit [3:0] keep, bit [3:0] user);
    beat_t beat;
    flush_beat();
    beat.data = data;
    beat.keep = keep;
    beat.user = user;
    beat.gap = next_gap;
    beat.ready_gap = next_ready_gap;
    next_gap = 0;
    next_ready_gap = 0;
    beats.push_back(beat);
  endfunction

  function automatic bit ingress_idle();
    return beats.size() == 0 && building_lanes == 0 && !in_tvalid && idle_left == 0 && !idle_on_ready;
  endfunction

  // Rule set known to the packet generator
  bit [47:0] prefix_values [$];
  int prefix_lengths [$];
  int prefix_indices [$];
  bit [7:0] bytes_a [$];
  bit [7:0] bytes_b [$];
  int rules [$];

  function automatic bit index_used(int index);
    foreach (prefix_indices[i]) if (prefix_indices[i] == index) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [47:0] prefix_mask(int length);
    if (length > 48) length = 48;
    if (length == 0) return 48'b0;
    return ~(48'hFFFF_FFFF_FFFF >> length);
  endfunction

  function automatic bit [127:0] random_element();
    bit [127:0] word;
    bit [47:0] mask;
    int k;
    word = random_word();
    if (prefix_values.size() > 0 && $urandom_range(99) < 80) begin
      k = $urandom_range(prefix_values.size() - 1);
      mask = prefix_mask(prefix_lengths[k]);
      word[127:80] = (prefix_values[k] & mask) | (word[127:80] & ~mask);
    end
    if (bytes_a.size() > 0 && $urandom_range(99) < 85) word[79:72] = bytes_a[$urandom_range(bytes_a.size() - 1)];
    if (bytes_b.size() > 0 && $urandom_range(99) < 85) word[71:64] = bytes_b[$urandom_range(bytes_b.size() - 1)];
    return word;
  endfunction

  function automatic int random_segments_left(int length);
    if (length == 0) return ($urandom_range(9) == 0) ? int'($urandom_range(255, 1)) : 0;
    if ($urandom_range(9) == 0) return int'($urandom_range(255, length));
    return int'($urandom_range(length - 1));
  endfunction

  // Queue one packet: sent is the number of SIDs that follow the first word
  function automatic void push_packet(int length, int segments_left, int sent, int lead_idle);
    bit [127:0] first;
    first = random_element();
    first[15:8] = 8'(length);
    first[7:0] = 8'(segments_left);
    if (lead_idle > 0 && building_first) flush_beat();
    for (int i = 0; i < lead_idle && building_lanes < 3; i++) push_idle_lane();
    push_word(first, 1'b1);
    for (int k = 0; k < sent; k++) push_word(random_element(), 1'b0);
  endfunction

  // Queue a packet in which the word at peak has a higher priority than every
  // other word sent, so that a verdict which loses that word, or takes a word
  // of a neighbouring packet, differs from the model's
  function automatic void push_peaked_packet(int length, int segments_left, int sent, int peak, int lead_idle);
    acl_packet shape;
    bit [127:0] words [$];
    bit [127:0] word;
    bit [15:0] result;
    int peak_priority;
    shape = new;
    shape.length = 8'(length);
    shape.segments_left = 8'(segments_left);

    // Take the best of many random words for the peak
    peak_priority = -1;
    for (int tries = 0; tries < 200; tries++) begin
      word = random_element();
      result = latest().element_result(word, shape.context_of(peak));
      if (int'(result[15:9]) > peak_priority) begin
        peak_priority = int'(result[15:9]);
        words[0] = word;
      end
    end
    word = words[0];
    words.delete();

    // Draw the other words below it
    for (int k = 0; k <= sent; k++) begin
      if (k == peak) begin
        words.push_back(word);
        continue;
      end
      words.push_back(random_element());
      for (int tries = 0; tries < 500; tries++) begin
        result = latest().element_result(words[k], shape.context_of(k));
        if (int'(result[15:9]) < peak_priority) break;
        words[k] = random_element();
      end
      result = latest().element_result(words[k], shape.context_of(k));
      if (int'(result[15:9]) >= peak_priority) fail($sformatf("no word below priority %0d for word %0d of a peaked packet", peak_priority, k));
    end

    words[0][15:8] = 8'(length);
    words[0][7:0] = 8'(segments_left);
    if (lead_idle > 0 && building_first) flush_beat();
    for (int i = 0; i < lead_idle && building_lanes < 3; i++) push_idle_lane();
    push_word(words[0], 1'b1);
    for (int k = 1; k <= sent; k++) push_word(words[k], 1'b0);
  endfunction

  // Traffic kinds
  localparam int TRAFFIC_EIGHT = 0;
  localparam int TRAFFIC_SHORT = 1;
  localparam int TRAFFIC_LONG = 2;
  localparam int TRAFFIC_MIXED = 3;
  localparam int TRAFFIC_ONE_BEAT = 4;
  localparam int TRAFFIC_MALFORMED = 5;
  localparam int TRAFFIC_OVER_32 = 6;
  localparam int TRAFFIC_TABLE = 7;
  localparam int TRAFFIC_VERY_LONG = 8;

  bit traffic_on;
  int traffic_kind;

  // Very long lists: back-to-back 63 and 127 SIDs, then the two mixes
  int very_long_lengths [16] = '{63, 63, 63, 63, 127, 127, 127, 127, 118, 78, 52, 127, 108, 72, 48, 127};
  int very_long_next;

  function automatic void add_traffic(int kind, int packets);
    int length;
    int roll;
    for (int i = 0; i < packets; i++) begin
      case (kind)
        TRAFFIC_EIGHT: push_packet(8, random_segments_left(8), 8, 0);
        TRAFFIC_SHORT: begin
          length = $urandom_range(3);
          push_packet(length, random_segments_left(length), length, ($urandom_range(3) == 0) ? int'($urandom_range(3, 1)) : 0);
        end
        TRAFFIC_LONG: begin
          length = $urandom_range(32, 8);
          push_packet(length, random_segments_left(length), length, 0);
        end
        TRAFFIC_TABLE: begin
          length = $urandom_range(32);
          push_packet(length, random_segments_left(length), length, 0);
        end
        TRAFFIC_MIXED: begin
          length = ($urandom_range(3) == 0) ? int'($urandom_range(32, 8)) : int'($urandom_range(7));
          push_packet(length, random_segments_left(length), length, ($urandom_range(7) == 0) ? 1 : 0);
          if ($urandom_range(15) == 0) push_gap($urandom_range(6, 1));
        end
        TRAFFIC_ONE_BEAT: begin
          length = $urandom_range(3);
          flush_beat();
          push_packet(length, random_segments_left(length), length, 0);
          flush_beat();
          if ($urandom_range(3) == 0) push_gap($urandom_range(4, 1));
        end
        TRAFFIC_OVER_32: begin
          length = $urandom_range(127, 33);
          push_packet(length, random_segments_left(length), length, 0);
        end
        TRAFFIC_VERY_LONG: begin
          length = very_long_lengths[very_long_next % 16];
          very_long_next++;
          push_packet(length, random_segments_left(length), length, 0);
        end
        default: begin
          length = ($urandom_range(3) == 0) ? int'($urandom_range(20, 4)) : int'($urandom_range(5));
          roll = $urandom_range(19);
          if (roll < 3 && length > 0) begin
            push_packet(length, random_segments_left(length), $urandom_range(length - 1), 0);
          end else if (roll < 5) begin
            push_packet(length, random_segments_left(length), length, 0);
            for (int k = $urandom_range(3, 1); k > 0; k--) push_word(random_word(), 1'b0);
          end else if (roll < 7) begin
            push_packet(length, int'($urandom_range(255)), length, 0);
          end else begin
            push_packet(length, random_segments_left(length), length, ($urandom_range(5) == 0) ? 1 : 0);
          end
          if ($urandom_range(9) == 0) push_gap($urandom_range(12, 1));
        end
      endcase
    end
  endfunction

  // Cycle in which each packet's first word was taken, by packet number
  longint start_cycles [int];

  // No beat taken since the last check that four slices take
  bit four_slices_last;

  // Take an accepted beat into the model
  function automatic void take_beat(bit [511:0] data, bit [3:0] keep, bit [3:0] user);
    four_slices_last = 1'b0;
    ingress.beat(data, keep, user, cycle);
    while (ingress.started.size() > 0) begin
      acl_packet packet;
      packet = ingress.started.pop_front();
      start_cycles[packet.id] = cycle;
      packet.mode = classify_state;
      packet.version_min = version_acked;
      packet.latency_counted = (expected.size() == 0);
      expected.push_back(packet);
      packets_taken++;
    end
  endfunction

  function automatic bit action_in_window(acl_packet packet, int rule, bit [127:0] action);
    for (int v = packet.version_min; v < versions.size(); v++) begin
      if (versions[v].action[rule] == action) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit verdict_matches(acl_packet packet, bit [31:0] status, bit [127:0] action);
    bit rail_allowed;
    bit [15:0] result;
    rail_allowed = rail_fail_from >= 0 && cycle >= rail_fail_from &&
                   (rail_fail_until < 0 || packet.first_cycle <= rail_fail_until);
    if (packet.mode != 0) begin
      for (int v = packet.version_min; v < versions.size(); v++) begin
        result = packet.best_result(versions[v]);
        if (status == packet.status(1'b0, 1'b0, result) && action_in_window(packet, int'(result[8:0]), action)) return 1'b1;
      end
    end
    if (packet.mode != 1 && status == packet.status(1'b1, 1'b0, 16'b0) && action_in_window(packet, 0, action)) return 1'b1;
    if (rail_allowed && status == packet.status(1'b1, 1'b1, 16'b0) && action_in_window(packet, 0, action)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_verdict(bit [159:0] verdict);
    acl_packet packet;
    bit [159:0] model;
    int latency;
    verdicts++;
    if (expected.size() == 0) begin
      fail($sformatf("verdict %h with no packet outstanding", verdict));
      return;
    end
    packet = expected.pop_front();

    // Close a packet that the gap timer or a rail failure has ended
    if (!packet.closed) begin
      if (ingress.open == packet && cycle - packet.last_cycle >= GAP_LIMIT - 16) ingress.close_open();
      else if (ingress.open == packet && rail_fail_from >= 0 && rail_fail_until < 0 && verdict[128 + STATUS_RAIL_FAIL]) ingress.close_open();
      else fail($sformatf("verdict of packet %0d before it ended (%0d of %0d SIDs)", packet.id, packet.words.size() - 1, packet.length));
    end

    if (!verdict_matches(packet, verdict[159:128], verdict[127:0])) begin
      model = packet.verdict(versions[packet.version_min], packet.mode == 0, 1'b0);
      fail($sformatf("packet %0d (n %0d, SL %0d, taken at cycle %0d, mode %0d) status %h action %h, model status %h action %h",
                     packet.id, packet.length, packet.segments_left, packet.first_cycle, packet.mode,
                     verdict[159:128], verdict[127:0], model[159:128], model[127:0]));
    end

    if (!verdict[128 + STATUS_BYPASS]) begin
      verdicts_classified++;
      if (packet.latency_counted) begin
        latency = int'(cycle - packet.first_cycle) - int'(packet.length);
        latency_packets++;
        if (latency > latency_max) latency_max = latency;
      end
    end
    if (!verdict[128 + STATUS_BYPASS] && int'(verdict[128 +: 9]) == watch_rule) begin
      if (verdict[127:0] == watch_action) watch_hits++;
    end
    if (verdict[128 + STATUS_RAIL_FAIL]) verdicts_rail_fail++;
    if (verdict[128 + STATUS_TRUNCATED]) verdicts_truncated++;
    if (verdict[128 + 9 +: 7] != 7'b0) verdicts_prioritized++;
  endfunction

  // Core edge: take beats, check verdicts, then drive the next beat
  always @(posedge core_clk) begin
    cycle++;
    beat_taken = 1'b0;
    ready_at_edge = (in_tready === 1'b1);
    if (core_reset_acted && core_rst_n && !scan_mode && in_tvalid && ready_at_edge) begin
      take_beat(in_tdata, in_tkeep, in_tuser);
      beat_taken = 1'b1;
    end else if (core_reset_acted && core_rst_n && !scan_mode && ready_at_edge) begin
      ingress.ready_idle();
    end
    ingress.tick(cycle);
    if (core_reset_acted && core_rst_n && !scan_mode && out_tvalid === 1'b1) check_verdict(out_tdata);
    else if (reset_checks && core_rst_n && !scan_mode && out_tvalid !== 1'b0) fail("out_tvalid unknown");

    #(core_period * 0.25);
    if (traffic_on && beats.size() < 16) add_traffic(traffic_kind, 8);
    if (!in_tvalid || beat_taken) begin

      // Count down a gap of in_tready cycles, then send the next beat at once
      if (idle_on_ready) begin
        if (ready_at_edge) idle_left--;
        else ready_low_in_gap++;
        if (idle_left == 0) idle_on_ready = 1'b0;
      end

      if (idle_on_ready) begin
        drive_idle();
      end else if (idle_left > 0) begin
        idle_left--;
        drive_idle();
      end else if (beats.size() == 0) begin
        drive_idle();
      end else if (beats[0].gap > 0) begin
        idle_left = beats[0].gap - 1;
        beats[0].gap = 0;
        drive_idle();
      end else if (beats[0].ready_gap > 0) begin
        idle_left = beats[0].ready_gap;
        beats[0].ready_gap = 0;
        idle_on_ready = 1'b1;
        ready_low_in_gap = 0;
        drive_idle();
      end else begin
        beat_t beat;
        beat = beats.pop_front();
        in_tdata = beat.data;
        in_tkeep = beat.keep;
        in_tuser = beat.user;
        in_tvalid = 1'b1;
      end
    end
  end

  function automatic void drive_idle();
    in_tvalid = 1'b0;
    in_tdata = {random_word(), random_word(), random_word(), random_word()};
    in_tkeep = 4'($urandom);
    in_tuser = 4'($urandom);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until every queued word is taken and every verdict is out
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    forever begin
      if (ingress_idle() && expected.size() == 0) break;
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("drain timed out: %0d beats queued, %0d verdicts missing", beats.size(), expected.size()));
        expected.delete();
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    flush_beat();
    drain();
  endtask

  task automatic start_traffic(int kind);
    traffic_kind = kind;
    traffic_on = 1'b1;
  endtask

  // Wait for a cfg_clk edge at nearly the same phase of core_clk each time
  // The phase moves by the difference of the periods modulo the core period
  // at each cfg_clk edge (152 ps at 0.962 ns), so an edge within half that
  // of the first one comes within a few cycles. A request that rises after
  // it then crosses in the same number of cycles each time.
  realtime core_rise_time;
  real cfg_phase_target = -1.0;

  always @(posedge core_clk) core_rise_time = $realtime;

  task automatic wait_cfg_phase();
    real core_ps;
    real step;
    real phase;
    core_ps = 2.0 * real'(longint'(core_period * 500.0 + 0.5)) / 1000.0;
    step = CFG_PERIOD - core_ps * $floor(CFG_PERIOD / core_ps);
    if (step > core_ps / 2.0) step = core_ps - step;
    for (int i = 0; i < 100; i++) begin
      @(posedge cfg_clk);
      phase = $realtime - core_rise_time;
      if (cfg_phase_target < 0.0) cfg_phase_target = phase;
      if (phase - cfg_phase_target <= step / 2.0 && cfg_phase_target - phase <= step / 2.0) return;
      if (phase - cfg_phase_target - core_ps >= -step / 2.0 || cfg_phase_target - phase - core_ps >= -step / 2.0) return;
    end
    fail("no cfg_clk edge found at the core_clk phase of the first one");
  endtask

  // Register port master
  realtime last_req_time;
  realtime last_ack_time;
  longint last_req_cycle;
  longint last_ack_cycle;
  longint last_access_cfg_cycles;

  task automatic cfg_randomize_inputs();
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    cfg_write = 1'($urandom);
  endtask

  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit aborted);
    int waited;
    longint start;
    aborted = 1'b0;
    rdata = '0;
    @(posedge cfg_clk);
    #1.0;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    last_req_time = $realtime;
    last_req_cycle = cycle;
    start = cfg_cycle;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        #1.0;
        cfg_req = 1'b0;
        cfg_randomize_inputs();
        aborted = 1'b1;
        version_pending = -1;
        return;
      end
      if (cfg_ack === 1'b1) break;
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("register access to %h not acknowledged", address));
        cfg_req = 1'b0;
        aborted = 1'b1;
        version_pending = -1;
        return;
      end
    end
    rdata = cfg_rdata;
    last_ack_time = $realtime;
    last_ack_cycle = cycle;
    last_access_cfg_cycles = cfg_cycle - start;
    if (version_pending >= 0) begin
      version_acked = version_pending;
      version_pending = -1;
    end
    #1.0;
    cfg_req = 1'b0;
    cfg_randomize_inputs();
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b1 || !cfg_rst_n) break;
      if (cfg_rdata !== rdata) fail($sformatf("cfg_rdata changed while cfg_ack high at %h", address));
      if (++waited > CFG_TIMEOUT) begin
        fail("cfg_ack did not fall");
        return;
      end
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit aborted;
    cfg_access(1'b1, address, data, rdata, aborted);
    if (aborted) return;
    if (rdata !== 32'b0) fail($sformatf("write to %h returned read data %h", address, rdata));
    case (address)
      ADDR_CONTROL: registers.enable = data[0];
      ADDR_POWER: registers.power = data[0];
      ADDR_ERRORS: begin
        if (data[0]) ingress.stray = 1'b0;
        if (data[0]) ingress.format_discard = 1'b0;
        if (data[1]) ingress.format_error = 1'b0;
      end
      16'h0008, 16'h0009, 16'h000A, 16'h000B: registers.data[address - ADDR_DATA0] = data;
      default: ;
    endcase
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit aborted;
    cfg_access(1'b0, address, 32'($urandom), data, aborted);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Table commands
  function automatic bit [31:0] table_word(bit write, int code, int index, int slice);
    bit [31:0] command;
    command = '0;
    command[31] = write;
    command[18:16] = 3'(code);
    command[13:12] = 2'(slice);
    command[8:0] = 9'(index);
    return command;
  endfunction

  task automatic stage(int code, bit [127:0] value);
    int words;
    words = (code == 5) ? 4 : (code == 0 || code == 4) ? 2 : 1;
    for (int i = 0; i < words; i++) begin
      if (registers.data[i] != value[32*i +: 32]) reg_write(ADDR_DATA0 + 16'(i), value[32*i +: 32]);
    end
  endtask

  // Slice-table command wait bounds, in core_clk cycles besides 12 cfg_clk cycles
  // The interface bounds a command at 192 core_clk cycles with lists of up to
  // 127 SIDs. Of these, 129 are the wait at a slice, one longest packet of 128
  // entries and the cycle that applies the command, and 63 are the crossing,
  // the beat link and the answers. Lists of up to 32 SIDs wait at most 33 + 1
  // cycles, so their bound is 63 + 34 = 97.
  localparam int COMMAND_WAIT_LONG = 192;
  localparam int COMMAND_WAIT_SHORT = COMMAND_WAIT_LONG - (128 + 1) + (33 + 1);
  localparam int FOUR_SLICE_RATE = 3500;

  real worst_read_ns = 0.0;

  // Issue a TABLE command and check its immediate outcome and wait bound
  task automatic table_command(bit [31:0] command, int bound_cycles = 0);
    acl_tables next;
    bit fails;
    realtime bound;
    realtime waited;
    fails = acl_registers::command_fails(command, slices_usable);
    if (command[31] && !fails) begin
      next = latest().copy();
      void'(registers.table_command(next, command, slices_usable));
      versions.push_back(next);
      version_pending = versions.size() - 1;
    end else begin
      void'(registers.table_command(latest(), command, slices_usable));
    end
    reg_write(ADDR_TABLE, command);
    if (fails && last_access_cfg_cycles > 24) fail($sformatf("failing command %h took %0d cfg cycles", command, last_access_cfg_cycles));
    if (bound_cycles > 0 && !fails && command[18:16] <= 3'd4) begin
      bound = real'(bound_cycles) * core_period + 12.0 * CFG_PERIOD;
      waited = last_ack_time - last_req_time;
      if (waited > bound) fail($sformatf("slice-table %s %h acknowledged after %0.1f ns, bound %0.1f ns",
                                         command[31] ? "write" : "read", command, waited, bound));
      if (command[31] && waited > worst_write_ns) worst_write_ns = waited;
      if (!command[31] && waited > worst_read_ns) worst_read_ns = waited;
    end
  endtask

  task automatic table_write(int code, int index, bit [127:0] value, int bound_cycles = 0);
    stage(code, value);
    table_command(table_word(1'b1, code, index, 0), bound_cycles);
  endtask

  task automatic check_data(string what);
    bit [31:0] data;
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_DATA0 + 16'(i), data);
      if (data !== registers.data[i]) fail($sformatf("%s: DATA%0d reads %h, model %h", what, i, data, registers.data[i]));
    end
  endtask

  task automatic table_read_check(int code, int index, int slice, int bound_cycles = 0);
    table_command(table_word(1'b0, code, index, slice), bound_cycles);
    check_data($sformatf("read of table %0d entry %0d slice %0d", code, index, slice));
  endtask

  // Read every prefix entry, rotating over the slices
  // Read only DATA0 and DATA1 after the first entry. A prefix entry fits in
  // them, and the two upper words would add two accesses to every entry.
  task automatic check_prefix_table(string what);
    bit [31:0] data;
    int slice;
    for (int index = 0; index < PREFIX_ENTRIES; index++) begin
      slice = (index + seed) % 4;
      table_command(table_word(1'b0, 0, index, slice));
      if (index == 0) begin
        check_data($sformatf("%s: prefix entry 0 of slice %0d", what, slice));
        continue;
      end
      for (int i = 0; i < 2; i++) begin
        reg_read(ADDR_DATA0 + 16'(i), data);
        if (data !== registers.data[i])
          fail($sformatf("%s: prefix entry %0d of slice %0d, DATA%0d reads %h, model %h", what, index, slice, i, data, registers.data[i]));
      end
    end
    note($sformatf("%s: %0d prefix entries read", what, PREFIX_ENTRIES));
  endtask

  task automatic check_table_failed(string what);
    reg_expect(ADDR_STATUS, 32'(registers.table_failed) << 9, 32'h200, what);
  endtask

  // Make the staging registers known after a reset that may have cut a write short
  task automatic sync_staging();
    for (int i = 0; i < 4; i++) reg_write(ADDR_DATA0 + 16'(i), 32'b0);
  endtask

  // Small rule set
  task automatic load_rule_set(int prefix_count, int byte_count, int rule_count);
    int lengths [10] = '{8, 16, 20, 24, 32, 40, 44, 48, 49, 63};
    int priorities [7] = '{0, 17, 17, 64, 64, 100, 127};
    int index;
    int length;
    bit [47:0] value;
    bit [127:0] entry;
    bit [31:0] classes;
    bit [63:0] results;
    longint start;
    start = cycle;
    prefix_values.delete();
    prefix_lengths.delete();
    prefix_indices.delete();
    bytes_a.delete();
    bytes_b.delete();
    rules.delete();

    // Write prefixes, some nested and one invalid
    for (int i = 0; i < prefix_count; i++) begin
      for (int tries = 0; tries < 1000; tries++) begin
        index = $urandom_range(PREFIX_ENTRIES - 1);
        if (!index_used(index)) break;
      end
      length = lengths[$urandom_range(9)];
      value = {$urandom, $urandom};
      if (i % 2 == 1) value = prefix_values[i - 1] ^ (48'h1 << $urandom_range(47, 20));
      if (i == prefix_count - 1 && $urandom_range(1) == 1) length = 0;
      entry = '0;
      entry[47:0] = value;
      entry[53:48] = 6'(length);
      entry[57:54] = 4'(1 + i % 3);
      entry[58] = (i != 2);
      table_write(0, index, entry);
      prefix_indices.push_back(index);
      prefix_values.push_back(value);
      prefix_lengths.push_back(length);
    end

    // Write the function bytes with classes 0 to 3
    for (int i = 0; i < byte_count; i++) begin
      bytes_a.push_back(8'($urandom));
      bytes_b.push_back(8'($urandom));
      for (int c = 0; c < 8; c++) classes[4*c +: 4] = 4'($urandom_range(3));
      table_write(1, bytes_a[i], 128'(classes));
      for (int c = 0; c < 8; c++) classes[4*c +: 4] = 4'($urandom_range(3));
      table_write(2, bytes_b[i], 128'(classes));
    end
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < 8; c++) classes[4*c +: 4] = 4'($urandom_range(3));
      table_write(3, (i / 4) * 16 + i % 4, 128'(classes));
    end

    // Write the results and their actions
    rules.push_back(0);
    for (int i = 0; i < rule_count; i++) rules.push_back($urandom_range(511, 1));
    for (int i = 0; i < 16; i++) begin
      for (int t = 0; t < 4; t++) begin
        results[16*t + 9 +: 7] = 7'(($urandom_range(1) == 1) ? priorities[$urandom_range(6)] : int'($urandom_range(127)));
        results[16*t +: 9] = 9'(rules[$urandom_range(rules.size() - 1)]);
      end
      table_write(4, (i / 4) * 16 + i % 4, 128'(results));
    end
    foreach (rules[i]) table_write(5, rules[i], random_word());
    note($sformatf("rule set loaded in %0d cycles", cycle - start));
  endtask

  // New value for a random loaded entry of one table
  task automatic random_entry(int code, output int index, output bit [127:0] value);
    bit [127:0] entry;
    value = '0;
    case (code)
      0: begin
        index = prefix_indices[$urandom_range(prefix_indices.size() - 1)];
        entry = latest().read_entry(0, index);
        entry[57:54] = 4'($urandom_range(3));
        entry[53:48] = 6'($urandom_range(48, 8));
        entry[58] = ($urandom_range(5) != 0);
        value = entry;
      end
      1: begin
        index = bytes_a[$urandom_range(bytes_a.size() - 1)];
        for (int c = 0; c < 8; c++) value[4*c +: 4] = 4'($urandom_range(3));
      end
      2: begin
        index = bytes_b[$urandom_range(bytes_b.size() - 1)];
        for (int c = 0; c < 8; c++) value[4*c +: 4] = 4'($urandom_range(3));
      end
      3: begin
        index = $urandom_range(3) * 16 + $urandom_range(3);
        for (int c = 0; c < 8; c++) value[4*c +: 4] = 4'($urandom_range(3));
      end
      4: begin
        index = $urandom_range(3) * 16 + $urandom_range(3);
        for (int t = 0; t < 4; t++) begin
          value[16*t + 9 +: 7] = 7'($urandom_range(127));
          value[16*t +: 9] = 9'(rules[$urandom_range(rules.size() - 1)]);
        end
      end
      default: begin
        index = rules[$urandom_range(rules.size() - 1)];
        value = random_word();
      end
    endcase
  endtask

  // Power sequences
  task automatic wait_power_state(bit [2:0] state, bit [3:0] ready, int limit, string what);
    bit [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[2:0] == state && status[6:3] == ready) return;
    end
    fail($sformatf("%s: STATUS stays %h, waiting for state %0d ready %h", what, status, state, ready));
  endtask

  task automatic power_on();
    acl_tables cleared;
    slices_usable = 1'b0;
    reg_write(ADDR_POWER, 32'd1);
    wait_power_state(POWER_ON, 4'hF, 400, "power on");
    if (pwr_slice_en !== 1'b1) fail("pwr_slice_en low with the slices on");
    cleared = latest().copy();
    cleared.clear_slices();
    add_version(cleared, 1'b1);
    slices_usable = 1'b1;
    note("slices on and ready");
  endtask

  // Off acknowledge bound
  // Drain ends within 600 cycles. The request and its acknowledge cross the
  // register port in the 12 cfg_clk cycles that a table command is given. A
  // credit or reorder tag that never comes back holds the idle flag low, so
  // Drain outlasts the bound.
  localparam int DRAIN_CYCLES = 600;
  real slowest_off_ns = 0.0;
  int off_requests;

  task automatic power_off();
    realtime waited;
    realtime bound;
    slices_usable = 1'b0;
    if (classify_state != 0) classify_state = 2;
    reg_write(ADDR_POWER, 32'd0);
    waited = last_ack_time - last_req_time;
    bound = real'(DRAIN_CYCLES) * core_period + 12.0 * CFG_PERIOD;
    off_requests++;
    if (waited > slowest_off_ns) slowest_off_ns = waited;
    if (waited > bound) fail($sformatf("off request acknowledged after %0.1f ns, bound %0.1f ns", waited, bound));
    classify_state = 0;
    registers.enable = 1'b0;
    if (pwr_slice_en !== 1'b0) fail("pwr_slice_en high after the off request was acknowledged");
    reg_expect(ADDR_STATUS, {29'b0, POWER_OFF}, 32'h7, "state after off");
    reg_expect(ADDR_CONTROL, 32'b0, 32'h1, "CONTROL.enable after off");
    note($sformatf("slices off, acknowledged after %0.1f ns", waited));
  endtask

  task automatic enable_classify();
    classify_state = 2;
    reg_write(ADDR_CONTROL, 32'd1);
    classify_state = 1;
    reg_expect(ADDR_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after enable");
  endtask

  // Reset every domain together and start the model afresh
  task automatic reset_all_domains();
    acl_tables cleared;
    #1.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    cfg_req = 1'b0;
    tap_select = 1'b0;
    tap_capture = 1'b0;
    tap_shift = 1'b0;
    tap_update = 1'b0;
    repeat (6) @(posedge tck);
    #($urandom_range(3000) / 1000.0);
    core_rst_n = 1'b1;
    #($urandom_range(3000) / 1000.0);
    cfg_rst_n = 1'b1;
    #($urandom_range(3000) / 1000.0);
    tap_trst_n = 1'b1;
    if (versions.size() == 0) begin
      cleared = new;
      add_version(cleared, 1'b1);
    end
    reset_checks = 1'b1;
  endtask

  task automatic bring_up(int prefix_count = 6, int byte_count = 4, int rule_count = 6);
    reset_all_domains();
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(ADDR_STATUS, {29'b0, POWER_OFF}, 32'h7, "state after reset");
    power_on();
    load_rule_set(prefix_count, byte_count, rule_count);
    enable_classify();
  endtask

  // TAP data register
  task automatic tap_scan(input bit capture, input bit [20:0] shift_in, input bit update,
                          output bit [20:0] shifted_out, output bit aborted);
    aborted = 1'b0;
    shifted_out = '0;
    @(negedge tck);
    tap_select = 1'b1;
    if (capture) begin
      tap_capture = 1'b1;
      @(negedge tck);
      tap_capture = 1'b0;
    end
    for (int i = 0; i < 21; i++) begin
      if (!tap_trst_n) begin
        aborted = 1'b1;
        break;
      end
      tap_shift = 1'b1;
      tap_tdi = shift_in[i];
      shifted_out[i] = tap_tdo;
      @(negedge tck);
    end
    tap_shift = 1'b0;
    if (update && !aborted && tap_trst_n) begin
      tap_update = 1'b1;
      @(negedge tck);
      tap_update = 1'b0;
    end
    tap_select = 1'b0;
    tap_tdi = 1'($urandom);
    @(negedge tck);
  endtask

  task automatic tap_capture_read(output bit [20:0] bits);
    bit aborted;
    tap_scan(1'b1, 21'b0, 1'b0, bits, aborted);
  endtask

  task automatic bist_start();
    bit [20:0] bits;
    bit aborted;
    tap_scan(1'b0, 21'd1, 1'b1, bits, aborted);
  endtask

  // Shift a value in and wait in Pause-DR, with the register still selected
  task automatic tap_load(bit [20:0] value);
    @(negedge tck);
    tap_select = 1'b1;
    for (int i = 0; i < 21; i++) begin
      tap_shift = 1'b1;
      tap_tdi = value[i];
      @(negedge tck);
    end
    tap_shift = 1'b0;
  endtask

  // Update-DR from Pause-DR, returning at the start of the next tck cycle
  longint bist_start_cycle;

  task automatic tap_update_now();
    @(negedge tck);
    tap_select = 1'b1;
    tap_update = 1'b1;
    @(posedge tck);
    bist_start_cycle = cycle;
    @(negedge tck);
    tap_update = 1'b0;
  endtask

  // Capture in every tck cycle until busy falls, then shift that capture out
  // Busy is read at tap_tdo after each capture, so the first capture without
  // busy is the one returned, whatever cycle it falls in.
  task automatic bist_watch_end(output bit [20:0] bits, output longint done_cycle);
    bit busy_seen;
    busy_seen = 1'b0;
    bits = '0;
    done_cycle = -1;
    @(negedge tck);
    tap_select = 1'b1;
    tap_capture = 1'b1;
    for (int i = 0; i < 1000; i++) begin
      @(negedge tck);
      if (tap_tdo === 1'b1) busy_seen = 1'b1;
      else if (busy_seen) break;
    end
    if (!busy_seen || tap_tdo !== 1'b0) fail("BIST end not seen in continuous captures");
    done_cycle = cycle;
    tap_capture = 1'b0;
    bits[0] = tap_tdo;
    for (int i = 1; i < 21; i++) begin
      tap_shift = 1'b1;
      tap_tdi = 1'b0;
      @(negedge tck);
      bits[i] = tap_tdo;
    end
    tap_shift = 1'b0;
    tap_select = 1'b0;
    @(negedge tck);
  endtask

  // Poll until BIST is done, then return the captured bits
  task automatic bist_wait(output bit [20:0] bits, output bit busy_seen);
    busy_seen = 1'b0;
    for (int i = 0; i < 400; i++) begin
      tap_capture_read(bits);
      if (bits[0]) busy_seen = 1'b1;
      if (busy_seen && !bits[0] && bits[1]) return;
    end
    fail($sformatf("BIST did not finish, capture %h", bits));
  endtask

  // Poll STATUS until BIST ends and fail on a slice that is ready before then
  // Ready and busy cross to the register port apart, so one read may see a
  // slice ready in the last cycles of the run. Two reads in a row may not.
  task automatic watch_ready_during_bist();
    bit [31:0] status;
    int reads;
    int ready_reads;
    reads = 0;
    ready_reads = 0;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (!status[8]) break;
      reads++;
      if (status[6:3] != 4'b0) ready_reads++;
      else ready_reads = 0;
      if (ready_reads == 2) begin
        fail($sformatf("slices ready while BIST runs, STATUS %h after %0d reads", status, reads));
        break;
      end
    end
    note($sformatf("STATUS read %0d times while BIST ran", reads));
  endtask

  // BIST with the model: every SRAM clears when it ends, the prefix entries stay
  task automatic run_bist(bit slices_on, bit action_write_during);
    bit [20:0] bits;
    bit busy_seen;
    bit [18:0] expected_fail;
    bit [31:0] status;
    acl_tables cleared;
    int index;
    bit [127:0] value;
    int bist_version;
    if (classify_state != 0) classify_state = 2;
    slices_usable = 1'b0;
    cleared = latest().copy();
    cleared.clear_memories();
    versions.push_back(cleared);
    bist_version = versions.size() - 1;
    bist_start();
    note("BIST started");
    fork
      bist_wait(bits, busy_seen);
      begin
        wait_cycles(200);
        read_status(status);
        if (!status[8]) fail($sformatf("STATUS[8] low while BIST runs (%h)", status));
        if (status[6:3] != 4'b0) fail($sformatf("slices ready while BIST runs (%h)", status));
        if (action_write_during) begin
          index = rules[$urandom_range(rules.size() - 1)];
          value = random_word();
          table_write(5, index, value);
        end
        watch_ready_during_bist();
      end
    join
    version_acked = versions.size() - 1;
    if (bist_version > version_acked) version_acked = bist_version;
    classify_state = 0;
    registers.enable = 1'b0;
    expected_fail = slices_on ? 19'b0 : {3'b000, 16'hFFFF};
    if (bits[20:2] !== expected_fail) fail($sformatf("BIST fail bits %h, expected %h", bits[20:2], expected_fail));
    note($sformatf("BIST done, fail bits %h", bits[20:2]));
    read_status(status);
    if (status[8]) fail($sformatf("STATUS[8] high after BIST (%h)", status));
    if (action_write_during) begin
      table_read_check(5, index, 0);
      check_table_failed("action write during BIST");
    end
  endtask

  // Model the start and the end of a BIST run
  task automatic bist_model_start(output int bist_version);
    acl_tables cleared;
    if (classify_state != 0) classify_state = 2;
    slices_usable = 1'b0;
    cleared = latest().copy();
    cleared.clear_memories();
    versions.push_back(cleared);
    bist_version = versions.size() - 1;
  endtask

  task automatic bist_model_done(int bist_version);
    version_acked = versions.size() - 1;
    if (bist_version > version_acked) version_acked = bist_version;
    classify_state = 0;
    registers.enable = 1'b0;
  endtask

  // Fill the element buffers with lists of 255 SIDs and stop at a packet end
  // The last list's slice then holds about a hundred elements, so a run
  // started now waits that long for its outstanding packets.
  task automatic fill_buffers_and_stop();
    for (int k = 0; k < 4; k++) push_packet(255, random_segments_left(255), 255, 0);
    flush_beat();
    while (!ingress_idle()) @(posedge core_clk);
    wait_cycles(6);
  endtask

  // Two runs after one with the slices off, whose capture left fail bits 0x0FFFF
  // The first is captured one Select-DR-Scan cycle after its Update-DR, the
  // second after a Run-Test/Idle cycle as well. Neither capture may show done
  // until the run has ended, and the first one with done carries the new fail
  // bits. Table commands are made while the runs wait for the packets in the
  // slices, before the engines start: an action write must wait for the run,
  // and a slice-table write must fail.
  localparam int BIST_COMMAND_DELAY = 40;

  task automatic bist_runs_after_slices_off();
    bit [20:0] bits;
    bit busy_seen;
    bit aborted;
    bit [31:0] status;
    bit [127:0] action;
    bit [127:0] value;
    int bist_version;
    int rule;
    int index;
    int slice;
    longint run_cycles;
    longint done_cycle;
    acl_tables tables;
    bit used;
    bit [127:0] read_back;

    // Start, capture at once and poll
    note("BIST capture at once after the start, action write while the run waits");
    rule = rules[$urandom_range(rules.size() - 1, 1)];
    action = random_word();
    stage(5, action);
    fork
      tap_load(21'd1);
      fill_buffers_and_stop();
    join
    bist_model_start(bist_version);
    bist_start_cycle = -1;
    run_cycles = 0;
    fork
      begin
        tap_update_now();
        tap_capture_read(bits);
        note($sformatf("capture at once after the start: busy %b, done %b, fail bits %h", bits[0], bits[1], bits[20:2]));
        if (bits[1] !== 1'b0) fail($sformatf("capture at once after a start shows done with fail bits %h", bits[20:2]));
        busy_seen = bits[0];
        for (int polls = 0; polls < 400 && !bits[1]; polls++) begin
          tap_capture_read(bits);
          if (bits[0]) busy_seen = 1'b1;
          else if (busy_seen && !bits[1]) fail("capture shows busy 0 and done 0 after busy");
        end
        run_cycles = cycle - bist_start_cycle;
        if (!bits[1]) fail("BIST did not finish after a capture at once");
        if (bits[0] || bits[20:2] !== 19'b0)
          fail($sformatf("first capture with done: busy %b, fail bits %h, expected busy 0 and fail bits 0", bits[0], bits[20:2]));
        note($sformatf("done captured %0d cycles after the start, fail bits %h", run_cycles, bits[20:2]));
      end
      begin
        wait (bist_start_cycle >= 0);
        while (cycle < bist_start_cycle + BIST_COMMAND_DELAY) @(posedge core_clk);
        table_command(table_word(1'b1, 5, rule, 0));
        note($sformatf("action write of row %0d acknowledged %0d cycles after the start", rule, last_ack_cycle - bist_start_cycle));
      end
    join
    bist_model_done(bist_version);

    // Read the row back and find it in the verdicts of its rule
    // A row that reads otherwise is failed once and then taken into the
    // model, so that the verdicts below report the rule only once.
    table_command(table_word(1'b0, 5, rule, 0));
    for (int i = 0; i < 4; i++) reg_read(ADDR_DATA0 + 16'(i), read_back[32*i +: 32]);
    if (read_back !== action) begin
      fail($sformatf("action row %0d written during BIST reads %h after the run, written %h", rule, read_back, action));
      tables = latest().copy();
      tables.action[rule] = read_back;
      add_version(tables, 1'b1);
      registers.data = '{read_back[31:0], read_back[63:32], read_back[95:64], read_back[127:96]};
    end
    check_table_failed("action write after a BIST start");
    wait_power_state(POWER_ON, 4'hF, 100, "slices ready after BIST");
    slices_usable = 1'b1;

    // Point function class 0 of every locator class in use at the rule
    // The field tables are clear after the run, so every element has
    // function class 0, and the prefix entries keep their classes.
    value = '0;
    for (int t = 0; t < 4; t++) value[16*t +: 16] = {7'd100, 9'(rule)};
    tables = latest();
    for (int c = 0; c < 16; c++) begin
      used = (c == 0);
      for (int i = 0; i < PREFIX_ENTRIES; i++) begin
        if (tables.prefix[i][58] && int'(tables.prefix[i][57:54]) == c) used = 1'b1;
      end
      if (used) table_write(4, c * 16, value);
    end
    watch_rule = rule;
    watch_action = action;
    watch_hits = 0;
    enable_classify();
    add_traffic(TRAFFIC_EIGHT, 40);
    flush_beat();
    drain();
    if (watch_hits == 0) fail($sformatf("no verdict of rule %0d carried the action written during BIST", rule));
    note($sformatf("%0d verdicts of rule %0d carried the action written during BIST", watch_hits, rule));
    watch_rule = -1;

    // Start, capture after Run-Test/Idle, start again during the run, watch the end
    note("BIST capture after Run-Test/Idle, slice-table write while the run waits, a second start during the run");
    index = $urandom_range(255, 1);
    value = 128'({$urandom, $urandom});
    stage(4, value);
    fork
      tap_load(21'd1);
      fill_buffers_and_stop();
    join
    bist_model_start(bist_version);
    bist_start_cycle = -1;
    fork
      begin
        tap_update_now();
        @(negedge tck);
        tap_capture_read(bits);
        note($sformatf("capture after Run-Test/Idle: busy %b, done %b, fail bits %h", bits[0], bits[1], bits[20:2]));
        if (bits[1] !== 1'b0) fail($sformatf("capture after Run-Test/Idle shows done with fail bits %h", bits[20:2]));
        while (cycle < bist_start_cycle + run_cycles / 2) @(posedge core_clk);
        tap_scan(1'b1, 21'd1, 1'b1, bits, aborted);
        if (bits[1:0] !== 2'b01) fail($sformatf("capture in mid-run shows busy %b and done %b", bits[0], bits[1]));
        note("second start made during the run");
        bist_watch_end(bits, done_cycle);
        note($sformatf("first capture without busy %0d cycles after the start: done %b, fail bits %h",
                       done_cycle - bist_start_cycle, bits[1], bits[20:2]));
        if (bits[1] !== 1'b1) fail("capture shows busy 0 and done 0 at the end of a run");
        if (bits[20:2] !== 19'b0) fail($sformatf("fail bits %h at the end of a run with the slices on", bits[20:2]));
        if (done_cycle - bist_start_cycle > run_cycles + 300)
          fail($sformatf("run with a second start took %0d cycles, one without %0d", done_cycle - bist_start_cycle, run_cycles));
      end
      begin
        wait (bist_start_cycle >= 0);
        while (cycle < bist_start_cycle + BIST_COMMAND_DELAY) @(posedge core_clk);
        table_command(table_word(1'b1, 4, index, 0));
        note($sformatf("combination write acknowledged %0d cycles after the start", last_ack_cycle - bist_start_cycle));
        check_table_failed("slice-table write after a BIST start");
      end
    join
    bist_model_done(bist_version);

    // Check that the second start left no run behind
    wait_cycles(200);
    read_status(status);
    if (status[8]) fail($sformatf("STATUS[8] set after the run, a start during it was not ignored (%h)", status));
    tap_capture_read(bits);
    if (bits !== 21'b10) fail($sformatf("capture after the run reads %h, expected done alone", bits));
    wait_power_state(POWER_ON, 4'hF, 100, "slices ready after BIST");
    slices_usable = 1'b1;
    slice = $urandom_range(3);
    table_read_check(4, index, slice);
  endtask

  // Leave a BIST request set in the data register through two core resets
  // The update is made while the core is in reset, and tck then stops with
  // tap_trst_n low, as on a board without a JTAG master. The core never saw
  // the request rise, so no run may start.
  task automatic bist_request_over_core_resets();
    bit [20:0] bits;
    bit [31:0] status;
    longint released;
    note("BIST request left set over core resets, tck stopped under tap_trst_n");
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    tap_load(21'd1);
    @(negedge tck);
    tap_update = 1'b1;
    @(posedge tck);
    tck_stopped = 1'b1;
    #1.0;
    tap_update = 1'b0;
    tap_select = 1'b0;
    tap_tdi = 1'b0;
    #(TCK_PERIOD);
    tap_trst_n = 1'b0;

    for (int pulse = 0; pulse < 2; pulse++) begin
      if (pulse == 1) begin
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b0;
      end
      repeat (4) @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b1;
      released = cycle;
      while (in_tready !== 1'b1 && cycle - released < 4000) @(posedge core_clk);
      note($sformatf("core reset %0d: in_tready rose %0d cycles after core_rst_n", pulse, cycle - released));
      if (cycle - released > 400) fail($sformatf("in_tready rose %0d cycles after core reset %0d with no BIST start", cycle - released, pulse));
      read_status(status);
      if (status[8]) fail($sformatf("STATUS[8] set after core reset %0d with no BIST start (%h)", pulse, status));
      add_traffic(TRAFFIC_SHORT, 20);
      flush_beat();
      drain();
      read_status(status);
      if (status[8]) fail($sformatf("STATUS[8] set after traffic following core reset %0d (%h)", pulse, status));
    end

    // Run tck again under the TAP reset, then release it
    tck_stopped = 1'b0;
    repeat (5) @(posedge tck);
    #3.0;
    tap_trst_n = 1'b1;
    tap_capture_read(bits);
    if (bits[1:0] !== 2'b00) fail($sformatf("capture shows busy %b and done %b with no BIST start", bits[0], bits[1]));
    read_status(status);
    if (status[8]) fail($sformatf("STATUS[8] set after tck runs again (%h)", status));
  endtask

  // Start BIST as the first beat of a packet is taken, in each cycle around the close
  // The start closes an open packet and holds in_tready low, and a packet
  // that opens from a beat taken before in_tready falls is closed as well.
  // So every run ends, the packet gets one verdict with truncated, and the
  // rest of its words, sent after the run, are stray. A beat that meets
  // in_tready low waits for the run and then opens a packet that completes.
  task automatic bist_start_meets_first_word(bit slices_on, int first_offset, int last_offset);
    bit [20:0] bits;
    bit [18:0] expected_fail;
    int bist_version;
    longint truncated_before;
    longint taken_cycle;
    bit taken_in_hold;
    bit ended;
    int in_hold;
    note($sformatf("BIST start as a first beat is taken, slices %s", slices_on ? "on" : "off"));
    expected_fail = slices_on ? 19'b0 : {3'b000, 16'hFFFF};
    reg_write(ADDR_ERRORS, 32'h3);
    in_hold = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      if (slices_on) enable_classify();
      truncated_before = verdicts_truncated;
      tap_load(21'd1);
      bist_model_start(bist_version);
      bist_start_cycle = -1;
      taken_cycle = -1;
      taken_in_hold = 1'b0;
      fork
        tap_update_now();
        begin
          wait (bist_start_cycle >= 0);
          while (cycle < bist_start_cycle + offset - 1) begin
            @(posedge core_clk);
            #0.01;
          end
          #(core_period * 0.1);
          push_packet(7, 3, 3, 0);
          flush_beat();
          for (int waited = 0; waited < 20000; waited++) begin
            @(posedge core_clk);
            #0.01;
            if (beat_taken) begin
              taken_cycle = cycle;
              break;
            end
          end
          if (taken_cycle >= 0 && taken_cycle - bist_start_cycle < 1000) begin
            taken_in_hold = 1'b1;
            ingress.close_open();
          end else if (taken_cycle >= 0) begin
            for (int k = 0; k < 4; k++) push_word(random_element(), 1'b0);
            flush_beat();
          end
        end
      join
      if (taken_cycle < 0) begin
        fail($sformatf("beat sent %0d cycles after a BIST start never taken", offset));
        return;
      end
      if (taken_in_hold) in_hold++;

      // Wait for done, and bring the block back with a core reset if it hangs
      ended = 1'b0;
      for (int polls = 0; polls < 60; polls++) begin
        tap_capture_read(bits);
        if (bits[1]) begin
          ended = 1'b1;
          break;
        end
      end
      if (!ended) begin
        fail($sformatf("BIST with a first word taken %0d cycles after Update-DR never ended, capture %h",
                       taken_cycle - bist_start_cycle, bits));
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
        wait_cycles(600);
        return;
      end
      bist_model_done(bist_version);
      if (bits[20:2] !== expected_fail) fail($sformatf("BIST fail bits %h, expected %h", bits[20:2], expected_fail));
      if (slices_on) begin
        wait_power_state(POWER_ON, 4'hF, 100, "slices ready after BIST");
        slices_usable = 1'b1;
      end

      // Send the rest of a packet taken in the hold, and judge the packet
      if (taken_in_hold) begin
        for (int k = 0; k < 4; k++) push_word(random_element(), 1'b0);
        flush_beat();
      end
      drain();
      note($sformatf("first beat taken %0d cycles after Update-DR, %s", taken_cycle - bist_start_cycle,
                     taken_in_hold ? "before in_tready fell" : "after the run"));
      if (verdicts_truncated - truncated_before != longint'(taken_in_hold))
        fail($sformatf("first beat taken %0d cycles after Update-DR: %0d truncated verdicts, expected %0d",
                       taken_cycle - bist_start_cycle, verdicts_truncated - truncated_before, taken_in_hold));
      reg_expect(ADDR_ERRORS, 32'(taken_in_hold), 32'h1,
                 $sformatf("ERRORS.stray after a first beat taken %0d cycles after Update-DR", taken_cycle - bist_start_cycle));
      reg_write(ADDR_ERRORS, 32'h3);
    end
    if (in_hold == 0) fail("no first beat was taken between a BIST start and the fall of in_tready");
  endtask

  // Tests
  task automatic measure_window(int warmup, int window, bit packets_figure, output longint rate);
    longint start_cycle;
    longint start_count;
    wait (packets_taken > 0);
    wait_cycles(warmup);
    start_cycle = cycle;
    start_count = packets_figure ? packets_taken : ingress.words_taken;
    steady_start_ns = $realtime;
    wait_cycles(window);
    if (beats.size() == 0) fail("traffic ran dry inside the measuring window");
    rate = ((packets_figure ? packets_taken : ingress.words_taken) - start_count) * 1000 / (cycle - start_cycle);
    steady_end_ns = $realtime;
  endtask

  task automatic test_workload();
    longint rate;
    bring_up();
    note("eight-SID packets at a full beat every cycle");
    for (int i = 0; i < 24; i++) add_traffic(TRAFFIC_EIGHT, 100);
    measure_window(300, 4000, 1'b0, rate);
    note($sformatf("%0d elements per 1000 cycles", rate));
    $display("FIGURE sustained_elements_per_kcycle %0d", rate);
    $display("FIGURE steady_start_ns %0d", longint'(steady_start_ns));
    $display("FIGURE steady_end_ns %0d", longint'(steady_end_ns));
    flush_beat();
    drain();
    if (verdicts_classified != verdicts) fail($sformatf("%0d of %0d verdicts classified", verdicts_classified, verdicts));
  endtask

  task automatic test_short_packets();
    longint rate;
    bring_up();
    note("packets of 0 to 3 SIDs, one a beat");
    for (int i = 0; i < 35; i++) add_traffic(TRAFFIC_SHORT, 100);
    measure_window(300, 3000, 1'b1, rate);
    note($sformatf("%0d packets per 1000 cycles", rate));
    $display("FIGURE sustained_packets_per_kcycle %0d", rate);
    flush_beat();
    drain();
  endtask

  task automatic test_long_lists();
    longint rate;
    bring_up();
    note("random lists of 8 to 32 SIDs at a full beat every cycle");
    for (int i = 0; i < 8; i++) add_traffic(TRAFFIC_LONG, 100);
    measure_window(300, 3000, 1'b0, rate);
    note($sformatf("%0d elements per 1000 cycles", rate));
    $display("FIGURE long_list_elements_per_kcycle %0d", rate);
    flush_beat();
    drain();
  endtask

  task automatic test_latency();
    int lengths [$];
    int length;
    bring_up();
    note("single packets of 0 to 32 SIDs with gaps");
    for (int n = 0; n <= 32; n++) lengths.push_back(n);
    lengths.shuffle();
    foreach (lengths[i]) begin
      push_gap(70);
      push_packet(lengths[i], random_segments_left(lengths[i]), lengths[i], $urandom_range(3));
      flush_beat();
    end
    drain();
    note("short packets right behind long ones");
    for (int i = 0; i < 24; i++) begin
      push_gap(80);
      length = $urandom_range(32, 12);
      push_packet(length, random_segments_left(length), length, $urandom_range(3));
      for (int k = $urandom_range(3, 1); k > 0; k--) begin
        length = $urandom_range(3);
        push_packet(length, random_segments_left(length), length, 0);
      end
      flush_beat();
    end
    drain();
    if (latency_packets == 0) fail("no packet was measured for latency");
    note($sformatf("%0d packets measured", latency_packets));
    $display("FIGURE verdict_latency_over_n_max %0d", latency_max);
  endtask

  // Queue a packet of one element with a given locator and function bytes
  function automatic void push_probe(bit [47:0] locator, bit [7:0] byte_a, bit [7:0] byte_b);
    bit [127:0] word;
    word = random_word();
    word[127:80] = locator;
    word[79:72] = byte_a;
    word[71:64] = byte_b;
    word[15:0] = 16'b0;
    push_word(word, 1'b1);
  endfunction

  // Fill every prefix entry twice, read it back, and classify probes of each
  // Entries whose index has odd parity get 48-bit prefixes and the others
  // 8-bit ones, and the second fill swaps them. Entry i and entry i with one
  // index bit inverted then differ in length, class, top byte and every lower
  // value bit, so a lookup that reads the wrong entry for any one bit changes
  // the class. Classes 4 to 15 are used because earlier writes left 0 to 3.
  // Top bytes are even, so no probe matches a second entry.
  task automatic sweep_prefix_entries();
    int top_bytes [$];
    int offset;
    int classes [PREFIX_ENTRIES];
    bit [47:0] probes [$];
    int probe_entries [$];
    int probe_classes [$];
    bit [127:0] entry;
    bit [39:0] pattern;
    bit [7:0] byte_a;
    bit [7:0] byte_b;
    bit [3:0] class_a;
    bit [3:0] class_b;
    bit [3:0] function_class;
    bit [63:0] results;
    bit [47:0] hit;
    bit [47:0] miss;
    bit odd;
    int length;
    longint start;
    start = cycle;

    // Make the locator class visible in a packet of no SIDs
    note("every prefix entry: combination rows for each locator class");
    byte_a = 8'($urandom);
    byte_b = 8'($urandom);
    class_a = latest().field_a[byte_a][19:16];
    class_b = latest().field_b[byte_b][19:16];
    function_class = latest().combine[{class_a, class_b}][19:16];
    for (int c = 0; c < 16; c++) begin
      if (c >= 1 && c <= 3) continue;
      results = {$urandom, $urandom};
      results[15:9] = 7'(8 * c + $urandom_range(7));
      results[8:0] = 9'(rules[$urandom_range(rules.size() - 1)]);
      table_write(4, {c[3:0], function_class}, 128'(results));
    end

    for (int fill = 0; fill < 2; fill++) begin

      // Write the entries
      note($sformatf("every prefix entry: fill %0d", fill));
      top_bytes.delete();
      for (int n = 0; n < 128; n++) top_bytes.push_back(2 * n);
      top_bytes.shuffle();
      pattern = {8'($urandom), $urandom};
      offset = $urandom_range(11);
      prefix_values.delete();
      prefix_lengths.delete();
      prefix_indices.delete();
      probes.delete();
      probe_entries.delete();
      probe_classes.delete();
      for (int index = 0; index < PREFIX_ENTRIES; index++) begin
        odd = 1'($countones(index));
        length = (odd ^ 1'(fill)) ? 48 : 8;
        classes[index] = 4 + (index + offset) % 12;
        entry = '0;
        entry[47:0] = {8'(top_bytes[index]), pattern ^ {40{odd}}};
        entry[53:48] = 6'(length);
        entry[57:54] = 4'(classes[index]);
        entry[58] = 1'b1;
        table_write(0, index, entry);
        prefix_indices.push_back(index);
        prefix_values.push_back(entry[47:0]);
        prefix_lengths.push_back(length);

        // Hit with every bit past the prefix inverted
        hit = entry[47:0] ^ ~prefix_mask(length);
        probes.push_back(hit);
        probe_entries.push_back(index);
        probe_classes.push_back(classes[index]);

        // Miss on one bit below the top byte at a time
        for (int b = 48 - length; b < 40; b++) begin
          miss = hit;
          miss[b] = ~miss[b];
          probes.push_back(miss);
          probe_entries.push_back(index);
          probe_classes.push_back(0);
        end
      end
      check_table_failed("prefix entry writes");

      // Check the probes once every entry holds this fill
      foreach (probes[i]) begin
        if (latest().locator_class(probes[i]) != 4'(probe_classes[i]))
          fail($sformatf("probe %0d of prefix entry %0d gives class %0d in the model, expected %0d", i, probe_entries[i],
                         latest().locator_class(probes[i]), probe_classes[i]));
      end
      if (fill == 0) check_prefix_table("after filling the table");

      // Classify every probe
      note($sformatf("every prefix entry: %0d probes", probes.size()));
      foreach (probes[i]) push_probe(probes[i], byte_a, byte_b);
      flush_beat();
      drain();
    end

    // Check the reset value of every entry
    note("every prefix entry: reset by a power cycle");
    power_off();
    power_on();
    check_prefix_table("after a power cycle");
    note($sformatf("prefix sweep done in %0d cycles", cycle - start));
  endtask

  // Issue table commands while the slices hold long backlogs of very long lists
  // Each applied command stalls a slice for one cycle, so a top that counted
  // the buffer from its own sends would drift and overwrite unread entries.
  task automatic table_commands_very_long(int writes);
    int code;
    int index;
    bit [127:0] value;
    note("table writes and reads during very long lists");
    worst_write_ns = 0.0;
    worst_read_ns = 0.0;
    very_long_next = 0;
    start_traffic(TRAFFIC_VERY_LONG);
    wait_cycles(400);
    for (int i = 0; i < writes; i++) begin

      // Start each command at a random point of the packets in the slices
      wait_cycles($urandom_range(130));
      code = (i < 12) ? i % 6 : $urandom_range(5);
      random_entry(code, index, value);
      table_write(code, index, value, COMMAND_WAIT_LONG);
      check_table_failed("write during very long lists");
      if (i % 2 == 1) begin
        wait_cycles($urandom_range(130));
        code = $urandom_range(5);
        random_entry(code, index, value);
        table_read_check(code, index, $urandom_range(3), COMMAND_WAIT_LONG);
      end
    end
    note($sformatf("%0d writes and %0d reads, slowest slice-table write %0.1f ns and read %0.1f ns, bound %0.1f ns",
                   writes, writes / 2, worst_write_ns, worst_read_ns,
                   real'(COMMAND_WAIT_LONG) * core_period + 12.0 * CFG_PERIOD));
    stop_traffic();
  endtask

  task automatic test_table_traffic();
    int code;
    int index;
    int writes;
    bit [127:0] value;
    bring_up();
    table_commands_very_long(40);

    note("table writes and reads under sustained traffic");
    worst_write_ns = 0.0;
    start_traffic(TRAFFIC_TABLE);
    wait_cycles(200);
    writes = 0;
    for (int i = 0; i < 36; i++) begin
      code = (i < 12) ? i % 6 : $urandom_range(5);
      random_entry(code, index, value);
      table_write(code, index, value, COMMAND_WAIT_SHORT);
      check_table_failed("write under traffic");
      writes++;
      if (i % 3 == 2) begin
        code = $urandom_range(5);
        random_entry(code, index, value);
        table_read_check(code, index, $urandom_range(3));
      end
    end
    note($sformatf("%0d writes, slowest slice-table write %0.1f ns", writes, worst_write_ns));

    // Reject bad commands at once and leave the tables alone
    table_command(table_word(1'b1, 6, 0, 0));
    check_table_failed("table code 6");
    table_command(table_word(1'b0, 7, 3, 0));
    check_table_failed("table code 7");
    table_command(table_word(1'b1, 0, PREFIX_ENTRIES, 0));
    check_table_failed("prefix index past the end");
    table_command(table_word(1'b1, 1, 256 + bytes_a[0], 0));
    check_table_failed("field index past the end");
    table_read_check(1, bytes_a[0], 2);
    check_table_failed("good command after a bad one");
    stop_traffic();

    // Read back every table from every slice
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 6; c++) begin
        random_entry(c, index, value);
        table_read_check(c, index, s);
      end
    end

    sweep_prefix_entries();
  endtask

  localparam int CHAIN_CUTS = 40;
  localparam int CHAIN_GAP = 24;

  // Check the outcome of a packet cut and resumed after a gap in in_tready cycles
  task automatic check_gap_outcome(int gap, longint truncated_before, string what);
    bit closes;
    closes = gap >= GAP_LIMIT;
    if (verdicts_truncated - truncated_before != longint'(closes))
      fail($sformatf("%s, gap of %0d cycles: %0d truncated verdicts, expected %0d", what, gap,
                     verdicts_truncated - truncated_before, closes));
    reg_expect(ADDR_ERRORS, 32'(closes), 32'h1, $sformatf("ERRORS.stray after %s, gap of %0d cycles", what, gap));
    reg_write(ADDR_ERRORS, 32'h3);
  endtask

  // Resume cut packets after 255 and 256 cycles with in_tready high and no word
  // The timer counts those cycles as the pins see them, so a beat that the
  // block holds off, for room in an element buffer or behind a table command
  // on the beat link, neither adds nor removes one.
  task automatic gap_timer_at_pins();
    longint truncated_before;
    int words [2] = '{170, 199};
    int held_cuts;
    int index;
    bit [127:0] value;
    int code;
    reg_write(ADDR_ERRORS, 32'h3);

    note("gap timer with an idle ingress");
    for (int gap = GAP_LIMIT - 1; gap <= GAP_LIMIT; gap++) begin
      truncated_before = verdicts_truncated;
      push_packet(10, 4, 3, 0);
      push_ready_gap(gap);
      for (int k = 0; k < 7; k++) push_word(random_element(), 1'b0);
      flush_beat();
      drain();
      check_gap_outcome(gap, truncated_before, "idle ingress");
    end

    // Cut a list of 250 SIDs while the element buffers are full
    note("gap timer after a cut inside lists of 250 SIDs");
    held_cuts = 0;
    foreach (words[w]) begin
      for (int gap = GAP_LIMIT - 1; gap <= GAP_LIMIT; gap++) begin
        truncated_before = verdicts_truncated;
        for (int k = 0; k < 2; k++) push_packet(250, random_segments_left(250), 250, 0);
        push_packet(250, random_segments_left(250), words[w] - 1, 0);
        push_ready_gap(gap);
        for (int k = words[w]; k < 251; k++) push_word(random_element(), 1'b0);
        flush_beat();
        wait (idle_on_ready);
        wait (!idle_on_ready);
        if (ready_low_in_gap > 0) held_cuts++;
        note($sformatf("cut after %0d words, in_tready low for %0d cycles after it, gap of %0d cycles",
                       words[w], ready_low_in_gap, gap));
        drain();
        check_gap_outcome(gap, truncated_before, $sformatf("a cut after %0d words of 251", words[w]));
      end
    end
    if (held_cuts == 0) fail("no cut packet ended while the ingress held beats");

    // Send a cut packet as a slice-table write takes the beat link
    // The command reaches the beat link about a dozen core cycles after the
    // cfg_clk edge that registers cfg_req, so the sweep puts the packet's
    // beat in each cycle around that point.
    note("gap timer after a cut packet that meets a slice-table write");
    code = 1 + seed % 4;
    random_entry(code, index, value);
    stage(code, value);
    for (int offset = 9; offset <= 15; offset++) begin
      for (int gap = GAP_LIMIT - 1; gap <= GAP_LIMIT; gap++) begin
        truncated_before = verdicts_truncated;
        fork
          table_command(table_word(1'b1, code, index, 0));
          begin
            wait (cfg_req === 1'b1);
            @(posedge cfg_clk);
            wait_cycles(offset);
            push_packet(8, 2, 3, 0);
            push_ready_gap(gap);
            for (int k = 0; k < 5; k++) push_word(random_element(), 1'b0);
            flush_beat();
          end
        join
        drain();
        check_gap_outcome(gap, truncated_before, $sformatf("a cut packet %0d cycles after a table write", offset));
      end
    end
    check_table_failed("slice-table writes beside cut packets");
  endtask

  task automatic test_malformed();
    longint truncated_before;
    bit [511:0] data;
    bit [127:0] word;
    int index;
    bit [127:0] value;
    realtime start;
    bring_up();
    reg_write(ADDR_ERRORS, 32'h3);

    // Directed cases
    note("truncated, overlong, segments-left out of range, empty list");
    push_packet(6, 2, 3, 0);
    push_packet(2, 1, 2, 0);
    push_packet(2, 0, 2, 0);
    for (int k = 0; k < 3; k++) push_word(random_element(), 1'b0);
    push_packet(3, 5, 3, 0);
    push_packet(3, 3, 3, 1);
    push_packet(0, 1, 0, 0);
    push_packet(0, 0, 0, 2);
    push_packet(4, 255, 4, 0);
    flush_beat();
    drain();
    reg_expect(ADDR_ERRORS, 32'h1, 32'h3, "ERRORS after an overlong packet");
    reg_write(ADDR_ERRORS, 32'h1);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS after clearing");

    note("two and three first words in one beat");
    for (int lane = 0; lane < 4; lane++) data[128*lane +: 128] = random_element();
    data[15:8] = 8'd2;
    data[7:0] = 8'd1;
    data[256 + 15:256 + 8] = 8'd0;
    push_beat(data, 4'b1111, 4'b0101);
    push_word(random_element(), 1'b0);
    push_word(random_element(), 1'b0);
    flush_beat();
    push_gap(4);
    for (int lane = 0; lane < 4; lane++) data[128*lane +: 128] = random_element();
    data[128 + 15:128 + 8] = 8'd1;
    push_beat(data, 4'b1110, 4'b1111);
    push_word(random_element(), 1'b0);
    flush_beat();
    drain();
    reg_expect(ADDR_ERRORS, 32'h2, 32'h2, "ERRORS.format after two first words");
    reg_write(ADDR_ERRORS, 32'h3);

    note("first flag on a lane without tkeep, stray words while idle");
    for (int lane = 0; lane < 4; lane++) data[128*lane +: 128] = random_element();
    data[15:8] = 8'd2;
    data[7:0] = 8'd0;
    push_beat(data, 4'b1101, 4'b0011);
    push_gap(3);
    push_word(random_element(), 1'b0);
    push_word(random_element(), 1'b0);
    flush_beat();
    drain();
    reg_expect(ADDR_ERRORS, 32'h1, 32'h3, "ERRORS.stray after stray words");
    reg_write(ADDR_ERRORS, 32'h3);

    // Cut a packet where the next first word shares its last beat on one slice
    // Three packets of 127 SIDs go to three idle slices, since each finds the
    // slices of the earlier ones loaded, and the cut packet then takes the
    // fourth. When the next packet starts, that slice holds at most seven words
    // and each other slice 35 or more of its 128, so the least-loaded rule
    // gives the next packet the cut packet's slice.
    note("cut packet and the next first word in one beat, on one slice");
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 3; k++) push_packet(127, random_segments_left(127), 127, 0);
      push_peaked_packet(9, 2, 3 + lane, 3 + lane, 0);
      push_peaked_packet(5, 1, 5, 0, 0);
      flush_beat();
      drain();
    end

    // Cut a packet the same way on an idle block
    // The cut packet's slice then holds its first beat when the next packet
    // starts, and every other slice is empty, so the next packet goes to
    // another slice and the cut packet ends with a close at that lane.
    note("cut packet and the next first word in one beat, on two slices");
    for (int lane = 0; lane < 4; lane++) begin
      push_peaked_packet(9, 2, 3 + lane, 3 + lane, 0);
      push_peaked_packet(5, 1, 5, 0, 0);
      flush_beat();
      drain();
    end

    // Cut every packet of a chain by the next first word, on an idle block
    // The first words stand CHAIN_GAP cycles apart, long enough for every
    // element and close marker to be consumed and its pulse counted, so each
    // first word finds all four slices at load 0 with free credits and goes
    // to the next slice in turn. Ten cut packets a slice in a row then put a
    // truncated packet into every one of the 8 entries of each packet queue.
    note($sformatf("chain of %0d cut packets, one every %0d cycles", CHAIN_CUTS, CHAIN_GAP));
    truncated_before = verdicts_truncated;
    for (int k = 0; k < CHAIN_CUTS; k++) begin
      int length;
      length = $urandom_range(9, 2);
      push_packet(length, random_segments_left(length), $urandom_range(length - 1), k % 4);
      push_gap(CHAIN_GAP);
    end
    push_packet(1, 0, 1, 0);
    flush_beat();
    drain();
    if (verdicts_truncated - truncated_before != CHAIN_CUTS)
      fail($sformatf("%0d of the chain's %0d cut packets carried truncated", verdicts_truncated - truncated_before, CHAIN_CUTS));

    // Let the gap timer close a cut packet as the next packet arrives
    note("gap-timer close as the next packet arrives, between long lists");
    for (int gap = GAP_LIMIT - 3; gap <= GAP_LIMIT + 2; gap++) begin
      for (int lane = 0; lane < 4; lane++) begin
        add_traffic(TRAFFIC_LONG, 1 + (gap + lane) % 3);
        push_peaked_packet(9, 4, 2 + lane, 2 + lane, 0);
        push_gap(gap);
        push_peaked_packet(6, 3, 6, 0, lane);
        add_traffic(TRAFFIC_LONG, 2);
      end
    end
    flush_beat();
    drain();
    reg_expect(ADDR_ERRORS, 32'h0, 32'h3, "ERRORS after cut packets");

    // Random malformed stream
    note("random malformed stream");
    for (int i = 0; i < 6; i++) add_traffic(TRAFFIC_MALFORMED, 60);
    flush_beat();
    drain();
    wait_cycles(20);
    reg_expect(ADDR_ERRORS, {30'b0, ingress.format_error, ingress.stray},
               {30'b0, 1'b1, !ingress.format_discard || ingress.stray}, "ERRORS after the random stream");
    reg_write(ADDR_ERRORS, 32'h3);

    // A cut packet left open blocks the slice until the gap timer ends it
    note("packet cut short, idle ingress, then a table write");
    push_packet(8, 3, 2, 0);
    flush_beat();
    forever begin
      if (ingress_idle()) break;
      @(posedge core_clk);
    end
    wait_cycles(4);
    random_entry(4, index, value);
    start = $realtime;
    table_write(4, index, value);
    if (last_ack_time - last_req_time > (GAP_LIMIT + COMMAND_WAIT_SHORT) * core_period + 12.0 * CFG_PERIOD)
      fail($sformatf("table write behind a cut packet took %0.1f ns", last_ack_time - last_req_time));
    note($sformatf("table write done after %0.1f ns", last_ack_time - last_req_time));
    drain();
    for (int k = 0; k < 6; k++) push_word(random_element(), 1'b0);
    push_packet(3, 1, 3, 0);
    flush_beat();
    drain();
    reg_expect(ADDR_ERRORS, 32'h1, 32'h3, "ERRORS.stray after words of a closed packet");
    reg_write(ADDR_ERRORS, 32'h3);
    reg_expect(ADDR_ERRORS, 32'h0, 32'h3, "ERRORS after clearing");

    gap_timer_at_pins();

    // Check the slices' loads after every kind of close
    check_four_slices("cut and closed packets");
  endtask

  // Send rounds of a list of lengths back to back and measure elements a kcycle
  // The rate is taken between the first words of two packets a whole number
  // of rounds apart, so it counts complete rounds in the steady state.
  task automatic measure_rounds(string name, int lengths [$], int warmup, int rounds, output longint rate);
    int base;
    int first;
    int last;
    int waited;
    longint words;
    flush_beat();
    base = ingress.packets;
    words = 0;
    foreach (lengths[i]) words += lengths[i] + 1;
    words *= rounds;
    for (int round = 0; round < warmup + rounds + 2; round++) begin
      foreach (lengths[i]) push_packet(lengths[i], random_segments_left(lengths[i]), lengths[i], 0);
    end
    flush_beat();
    first = base + warmup * lengths.size();
    last = base + (warmup + rounds) * lengths.size();
    waited = 0;
    while (!start_cycles.exists(last) && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!start_cycles.exists(last)) begin
      fail($sformatf("%s: packet %0d of the stream was never taken", name, last - base));
      rate = 0;
      return;
    end
    if (beats.size() == 0) fail($sformatf("%s: traffic ran dry inside the measuring window", name));
    rate = words * 1000 / (start_cycles[last] - start_cycles[first]);
    note($sformatf("%s: %0d elements in %0d cycles over %0d rounds, %0d elements per 1000 cycles",
                   name, words, start_cycles[last] - start_cycles[first], rounds, rate));
    flush_beat();
    drain();
  endtask

  // Check that all four slices still take packets
  // Back-to-back packets of eight SIDs need every slice to reach four words a
  // cycle, and three slices reach at most three. A close that a slice takes in
  // error returns a consumed pulse that the dispatcher never counted, so that
  // slice's count wraps and it is passed over from then on. The warmup of 200
  // packets fills the element buffers first, because their 512 entries would
  // otherwise hide a missing slice over a short window.
  task automatic check_four_slices(string after);
    int lengths [$];
    longint rate;
    lengths = '{8};
    measure_rounds($sformatf("eight SIDs after %s", after), lengths, 200, 100, rate);
    if (rate < FOUR_SLICE_RATE) fail($sformatf("%0d words per 1000 cycles after %s, fewer than four slices take", rate, after));
    four_slices_last = 1'b1;
  endtask

  // Check at the end of a test that the dispatcher's counts came back
  // A slice whose entry count has wrapped or drifted up is passed over, so
  // four slices no longer reach four words a cycle. A credit or tag count
  // that has drifted keeps the idle flag low and holds the off request past
  // its bound. The workload run is left out, because its whole activity is
  // the power workload and its own figure already needs all four slices.
  task automatic closing_checks();
    if (test_name == "workload") begin
      note("closing checks left out of the power workload");
      return;
    end
    note("closing checks: the entry counts, credits and tags");
    if (!slices_usable) power_on();
    if (classify_state == 0) enable_classify();
    if (four_slices_last) note("closing checks: four slices already measured as the test's last step");
    else check_four_slices("the test");
    power_off();
    note($sformatf("closing checks done: %0d off requests, the slowest acknowledged after %0.1f ns, bound %0.1f ns",
                   off_requests, slowest_off_ns, real'(DRAIN_CYCLES) * core_period + 12.0 * CFG_PERIOD));
  endtask

  task automatic test_over_32();
    longint rate;
    longint lowest;
    int lengths [$];
    bring_up();
    note("lists of 33 to 127 SIDs and one of 255");
    add_traffic(TRAFFIC_OVER_32, 24);
    push_packet(255, 200, 255, 0);
    add_traffic(TRAFFIC_OVER_32, 8);
    push_packet(255, 255, 255, 0);
    flush_beat();
    drain();

    // Measure each very long list workload at a full beat every cycle
    note("back-to-back 63 SIDs");
    lengths = '{63};
    measure_rounds("63 SIDs", lengths, 16, 64, rate);
    $display("FIGURE very_long_list_63_elements_per_kcycle %0d", rate);
    lowest = rate;

    note("back-to-back 127 SIDs");
    lengths = '{127};
    measure_rounds("127 SIDs", lengths, 8, 32, rate);
    $display("FIGURE very_long_list_127_elements_per_kcycle %0d", rate);
    if (rate < lowest) lowest = rate;

    note("repeating mix of 118, 78, 52 and 127 SIDs");
    lengths = '{118, 78, 52, 127};
    measure_rounds("mix from 118 SIDs", lengths, 6, 16, rate);
    $display("FIGURE very_long_list_mix_118_elements_per_kcycle %0d", rate);
    if (rate < lowest) lowest = rate;

    note("repeating mix of 108, 72, 48 and 127 SIDs");
    lengths = '{108, 72, 48, 127};
    measure_rounds("mix from 108 SIDs", lengths, 6, 16, rate);
    $display("FIGURE very_long_list_mix_108_elements_per_kcycle %0d", rate);
    if (rate < lowest) lowest = rate;

    note($sformatf("lowest very long list rate %0d elements per 1000 cycles", lowest));
    $display("FIGURE very_long_list_elements_per_kcycle %0d", lowest);
  endtask

  task automatic test_power();
    bit [31:0] status;
    bit [31:0] saved [4];
    int index;
    bit [127:0] value;
    longint verdicts_before;
    realtime fall;
    bring_up();
    start_traffic(TRAFFIC_ONE_BEAT);
    wait_cycles(300);

    // Off and on under traffic
    note("off and on with traffic");
    verdicts_before = verdicts;
    power_off();
    wait_cycles(200);
    if (verdicts == verdicts_before) fail("no verdicts during the off sequence");

    note("table commands while off");
    for (int i = 0; i < 4; i++) reg_write(ADDR_DATA0 + 16'(i), $urandom);
    table_write(4, 5, random_word());
    check_table_failed("slice-table write while off");
    table_command(table_word(1'b0, 2, 7, 1));
    check_table_failed("slice-table read while off");
    check_data("DATA after a failed read");
    index = rules[$urandom_range(rules.size() - 1)];
    table_write(5, index, random_word());
    check_table_failed("action write while off");
    table_read_check(5, index, 3);

    table_write(0, 1, random_word());
    check_table_failed("prefix write while off");

    // Fail slice-table commands from the on request until every slice is ready
    // Keep this step short, so that the next write still meets the clear.
    verdicts_before = verdicts;
    reg_write(ADDR_POWER, 32'd1);
    note("slice-table write right after the on request");
    table_write(3, 6, random_word());
    check_table_failed("slice-table write right after the on request");
    wait (pwr_slice_good === 1'b1);
    wait_cycles(40);
    note("table command while the slices are not ready");
    table_write(1, 9, random_word());
    check_table_failed("slice-table write before ready");
    wait_power_state(POWER_ON, 4'hF, 400, "power on");
    begin
      acl_tables cleared;
      cleared = latest().copy();
      cleared.clear_slices();
      add_version(cleared, 1'b1);
    end
    slices_usable = 1'b1;

    // Read back the entries that the failed writes named
    table_read_check(3, 6, 0);
    table_read_check(1, 9, 2);
    table_read_check(0, 1, 3);
    if (verdicts == verdicts_before) fail("no verdicts during the on sequence");
    load_rule_set(4, 3, 4);
    enable_classify();
    wait_cycles(400);

    // Short off: the rail still holds its charge when on is asked for
    note("short off with the rail still charged");
    rail_discharge_ns = 2500.0;
    power_off();
    reg_write(ADDR_POWER, 32'd1);
    if (pwr_slice_good !== 1'b1) fail("rail discharged too early for the short-off case");
    read_status(status);
    if (status[2:0] != POWER_WAIT_LOW) fail($sformatf("state %0d during a short off, expected Wait for rail low", status[2:0]));
    note("slice-table commands in Wait for rail low");
    table_write(2, 11, random_word());
    check_table_failed("slice-table write in Wait for rail low");
    table_write(0, 3, random_word());
    check_table_failed("prefix write in Wait for rail low");
    table_command(table_word(1'b0, 4, 5, 2));
    check_table_failed("slice-table read in Wait for rail low");
    check_data("DATA after a failed read in Wait for rail low");
    while (pwr_slice_good === 1'b1) begin
      @(posedge core_clk);
      if (pwr_slice_en !== 1'b0) begin
        fail("pwr_slice_en rose before pwr_slice_good was seen low");
        break;
      end
    end
    fall = $realtime;
    wait (pwr_slice_en === 1'b1);
    if ($realtime - fall > 100.0) fail($sformatf("pwr_slice_en rose %0.1f ns after the rail fell", $realtime - fall));
    rail_discharge_ns = 300.0;
    wait_power_state(POWER_ON, 4'hF, 400, "power on after a short off");
    begin
      acl_tables cleared;
      cleared = latest().copy();
      cleared.clear_slices();
      add_version(cleared, 1'b1);
    end
    slices_usable = 1'b1;
    table_read_check(2, 11, 1);
    table_read_check(0, 3, 2);
    load_rule_set(4, 3, 4);
    enable_classify();
    wait_cycles(300);

    // Rail failure while on
    note("rail failure under traffic");
    wait_cycles($urandom_range(40));
    classify_state = 2;
    slices_usable = 1'b0;
    rail_fail_from = cycle;
    rail_fault = 1'b1;
    wait_power_state(POWER_OFF, 4'h0, 100, "state after a rail failure");
    rail_fail_until = cycle;
    classify_state = 0;
    registers.enable = 1'b0;
    reg_expect(ADDR_STATUS, 32'h80, 32'h80, "STATUS[7] after a rail failure");
    reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL.enable after a rail failure");
    if (pwr_slice_en !== 1'b0) fail("pwr_slice_en high after a rail failure");
    wait_cycles(300);
    if (verdicts_rail_fail == 0) fail("no verdict carried rail_fail");
    note($sformatf("%0d verdicts carried rail_fail", verdicts_rail_fail));
    rail_fault = 1'b0;
    wait (pwr_slice_good === 1'b0);
    power_on();
    reg_expect(ADDR_STATUS, 32'h0, 32'h80, "STATUS[7] after the next on");
    load_rule_set(4, 3, 4);
    enable_classify();
    wait_cycles(300);
    stop_traffic();

    // Off with a packet open
    note("off with a packet open");
    reg_write(ADDR_ERRORS, 32'h3);
    push_packet(8, 2, 3, 0);
    flush_beat();
    forever begin
      if (ingress_idle()) break;
      @(posedge core_clk);
    end
    wait_cycles(10);
    ingress.close_open();
    power_off();
    drain();
    for (int k = 0; k < 5; k++) push_word(random_element(), 1'b0);
    flush_beat();
    drain();
    reg_expect(ADDR_ERRORS, 32'h1, 32'h3, "ERRORS.stray after the rest of a closed packet");

    // Action write right after a core reset waits for the clear
    note("action write right after a core reset");
    start_traffic(TRAFFIC_ONE_BEAT);
    wait_cycles(100);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    value = random_word();
    table_write(5, 0, value);
    table_read_check(5, 0, 0);
    wait_cycles(300);
    stop_traffic();

    // Scan mode holds the regulator enable high
    note("scan mode");
    if (pwr_slice_en !== 1'b0) fail("pwr_slice_en high while off");
    scan_mode = 1'b1;
    repeat (3) @(posedge tck);
    if (pwr_slice_en !== 1'b1) fail("pwr_slice_en low in scan mode");
    scan_mode = 1'b0;
    repeat (3) @(posedge core_clk);
    if (pwr_slice_en !== 1'b0) fail("pwr_slice_en high after scan mode");
    reset_all_domains();
    reg_expect(ADDR_STATUS, {29'b0, POWER_OFF}, 32'h7, "state after reset");
    start_traffic(TRAFFIC_SHORT);
    wait_cycles(300);
    stop_traffic();
  endtask

  // Fail the rail after a delay in ns, counted from the current time
  task automatic rail_fault_after(real delay);
    #(delay);
    classify_state = (classify_state != 0) ? 2 : 0;
    slices_usable = 1'b0;
    rail_fail_from = cycle;
    rail_fail_until = -1;
    rail_fault = 1'b1;
  endtask

  // Clear the fault once the controller is back in Off
  task automatic rail_recover();
    rail_fail_until = cycle;
    classify_state = 0;
    registers.enable = 1'b0;
    rail_fault = 1'b0;
  endtask

  // Keep a packet open in one slice with a word every 121 cycles, so its stream reaches no boundary
  task automatic open_cut_packet();
    push_packet(200, 5, 4, 0);
    for (int k = 0; k < 8; k++) begin
      push_gap(120);
      push_word(random_element(), 1'b0);
    end
    flush_beat();
    wait_cycles(20);
  endtask

  task automatic test_power_events();
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] pattern;
    bit [127:0] value;
    bit aborted;
    bit waiting;
    int index;
    int before_failure;
    int after_failure;
    int reads_done;
    int reads_failed;
    bring_up(4, 3, 4);
    start_traffic(TRAFFIC_ONE_BEAT);
    wait_cycles(200);

    // Off request while the rail is still charged from a short off
    note("off request in Wait for rail low");
    rail_discharge_ns = 2500.0;
    power_off();
    reg_write(ADDR_POWER, 32'd1);
    reg_expect(ADDR_STATUS, {29'b0, POWER_WAIT_LOW}, 32'h7, "state after on with the rail charged");
    power_off();
    rail_discharge_ns = 300.0;
    wait (pwr_slice_good === 1'b0);

    // Off request while the rail charges
    note("off request in Wait for rail high");
    rail_charge_ns = 3000.0;
    reg_write(ADDR_POWER, 32'd1);
    wait (pwr_slice_en === 1'b1);
    wait_cycles(20);
    reg_expect(ADDR_STATUS, {29'b0, POWER_WAIT_HIGH}, 32'h7, "state while the rail charges");
    power_off();
    if (pwr_slice_good !== 1'b0) fail("rail good without a full charge");
    rail_charge_ns = 150.0;

    // Sweep an off request over Reset and the start of On
    note("off request over the slice reset");
    for (int delay = 0; delay < 12; delay++) begin
      wait (pwr_slice_good === 1'b0);
      reg_write(ADDR_POWER, 32'd1);
      wait (pwr_slice_good === 1'b1);
      #(2.0 * delay);
      power_off();
    end
    note("swept 12 positions");

    // Sweep an on request over a rail failure in On
    // A request that clears STATUS[7] came after the failure, so it must
    // start the on sequence again.
    note("on request against a rail failure");
    before_failure = 0;
    after_failure = 0;
    for (int offset = 0; offset < 30; offset++) begin
      power_on();
      @(posedge cfg_clk);
      fork
        rail_fault_after(real'(offset));
        reg_write(ADDR_POWER, 32'd1);
      join
      wait_cycles(60);
      read_status(status);
      if (status[7]) begin
        before_failure++;
        if (status[2:0] != POWER_OFF || pwr_slice_en !== 1'b0)
          fail($sformatf("on request before a rail failure at %0d ns: STATUS %h, pwr_slice_en %b", offset, status, pwr_slice_en));
      end else begin
        after_failure++;
        if (status[2:0] != POWER_WAIT_HIGH || pwr_slice_en !== 1'b1)
          fail($sformatf("on request after a rail failure at %0d ns: STATUS %h, pwr_slice_en %b", offset, status, pwr_slice_en));
        power_off();
      end
      reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL.enable after a rail failure");
      rail_recover();
    end
    note($sformatf("on request before the failure %0d times, after it %0d times", before_failure, after_failure));
    if (before_failure == 0 || after_failure == 0) fail("the sweep missed one order of on request and rail failure");

    // Slice-table write held at a packet boundary when the rail fails
    note("slice-table write waiting when the rail fails");
    stop_traffic();
    power_on();
    enable_classify();
    open_cut_packet();
    random_entry(4, index, value);
    stage(4, value);
    fork
      begin
        wait (cfg_req === 1'b1);
        rail_fault_after(40.0 * core_period);
      end
      reg_write(ADDR_TABLE, table_word(1'b1, 4, index, 0));
    join
    wait_power_state(POWER_OFF, 4'h0, 100, "state after a rail failure");
    registers.table_failed = 1'b1;
    check_table_failed("slice-table write cut by a rail failure");
    check_data("DATA after a write cut by a rail failure");
    reg_expect(ADDR_STATUS, 32'h80, 32'h80, "STATUS[7] after a rail failure");
    rail_recover();
    drain();

    // Slice-table read held at the boundary of the slice with the open packet
    note("slice-table read waiting when the rail fails");
    power_on();
    enable_classify();
    index = bytes_a[0];
    table_write(1, index, 128'($urandom | 32'h1));
    open_cut_packet();
    pattern = $urandom;
    reg_write(ADDR_DATA0, pattern);
    waiting = 1'b0;
    for (int slice = 0; slice < 4 && !waiting; slice++) begin
      fork
        begin
          wait (cfg_req === 1'b1);
          wait_cycles(60);
          if (ack_rise_time < last_req_time) begin
            waiting = 1'b1;
            rail_fault_after(0.0);
          end
        end
        cfg_access(1'b1, ADDR_TABLE, table_word(1'b0, 1, index, slice), data, aborted);
      join
      if (!waiting) begin
        void'(registers.table_command(latest(), table_word(1'b0, 1, index, slice), slices_usable));
        check_data($sformatf("read of slice %0d beside the open packet", slice));
        reg_write(ADDR_DATA0, pattern);
      end
    end
    if (!waiting) fail("no slice held the read behind its open packet");
    wait_power_state(POWER_OFF, 4'h0, 100, "state after a rail failure");
    registers.table_failed = 1'b1;
    check_table_failed("slice-table read cut by a rail failure");
    check_data("DATA after a read cut by a rail failure");
    rail_recover();
    drain();

    // Sweep a rail failure over a slice-table read on idle slices, late failures first
    note("slice-table read against a rail failure");
    reads_done = 0;
    reads_failed = 0;
    for (int offset = 40; offset >= 0; offset--) begin
      power_on();
      value = '0;
      value[31:0] = $urandom | 32'h1;
      index = $urandom_range(255);
      table_write(2, index, value);
      pattern = ~value[31:0];
      reg_write(ADDR_DATA0, pattern);
      @(posedge cfg_clk);
      fork
        rail_fault_after(real'(offset));
        cfg_access(1'b1, ADDR_TABLE, table_word(1'b0, 2, index, offset % 4), data, aborted);
      join

      // Stop the sweep on a read that never ends, since the register port stays busy behind it
      if (aborted) begin
        fail($sformatf("read with the rail failing %0d ns after the cfg edge was never acknowledged", offset));
        reset_all_domains();
        rail_recover();
        break;
      end
      wait_power_state(POWER_OFF, 4'h0, 100, "state after a rail failure");
      read_status(status);
      reg_read(ADDR_DATA0, data);
      if (status[9]) begin
        reads_failed++;
        if (data !== pattern) fail($sformatf("failed read at %0d ns changed DATA0 to %h", offset, data));
      end else begin
        reads_done++;
        if (data !== value[31:0]) fail($sformatf("read at %0d ns returned %h, entry %h", offset, data, value[31:0]));
        for (int i = 1; i < 4; i++) registers.data[i] = 32'b0;
      end
      registers.data[0] = data;
      registers.table_failed = status[9];
      rail_recover();
    end
    note($sformatf("%0d reads completed and %0d failed against a rail failure", reads_done, reads_failed));
    if (!aborted && (reads_done == 0 || reads_failed == 0)) fail("the sweep missed one outcome of a read against a rail failure");
  endtask

  // Assert cfg_rst_n for its minimum length a number of cfg cycles after a request rises
  task automatic cfg_reset_after(int edges);
    wait (cfg_req === 1'b1);
    repeat (edges) @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b1;
  endtask

  task automatic core_reset_after(int edges);
    wait (cfg_req === 1'b1);
    repeat (edges) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    repeat (4) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
  endtask

  task automatic tap_reset_pulse();
    @(posedge tck);
    #3.0;
    tap_trst_n = 1'b0;
    repeat (4) @(posedge tck);
    #3.0;
    tap_trst_n = 1'b1;
  endtask

  // Sweep a core reset across the cfg_clk edge that acknowledges the second of three writes
  // Each write has one outcome: acknowledged before the reset, which then
  // clears its register, or carried out again after it. The third write
  // keeps its own address and data, and the read returns its whole word.
  task automatic core_reset_at_acknowledge();
    bit [31:0] values [3];
    bit [31:0] data;
    bit aborted;
    bit acked;
    string outcome;
    realtime start;
    realtime ack_offset;
    int on_edge;
    note("core_rst_n across the acknowledge edge of the second of three writes");

    // Time the acknowledge from a fixed phase of the two clocks
    reg_write(ADDR_DATA0, $urandom);
    wait_cfg_phase();
    start = $realtime;
    reg_write(ADDR_DATA1, $urandom);
    ack_offset = ack_rise_time - start;

    on_edge = 0;
    for (int step = -2; step <= 2; step++) begin
      foreach (values[i]) values[i] = $urandom;
      reg_write(ADDR_DATA0, values[0]);
      wait_cfg_phase();
      start = $realtime;
      fork
        begin
          #(ack_offset + 0.1 * step);
          core_rst_n = 1'b0;
          core_fall_time = $realtime;
          repeat (4) @(posedge core_clk);
          #0.3;
          core_rst_n = 1'b1;
        end
        cfg_access(1'b1, ADDR_DATA1, values[1], data, aborted);
      join
      if (aborted) fail($sformatf("second write aborted with core_rst_n %0d ps from its acknowledge edge", 100 * step));
      acked = ack_rise_time <= core_fall_time;
      if (acked && ack_rise_time - start > ack_offset - 0.001 && ack_rise_time - start < ack_offset + 0.001) on_edge++;
      registers.data[1] = acked ? 32'b0 : values[1];
      reg_write(ADDR_DATA2, values[2]);
      reg_read(ADDR_DATA2, data);
      if (data !== values[2]) fail($sformatf("read after the third write returns %h, written %h (core_rst_n %0d ps from the edge)", data, values[2], 100 * step));
      check_data($sformatf("DATA after core_rst_n %0d ps from the acknowledge edge", 100 * step));
      reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after core_rst_n at the acknowledge edge");
      outcome = acked ? "acknowledged before the reset" : "carried out after the reset";
      note($sformatf("core_rst_n %0d ps from the edge: second write %s", 100 * step, outcome));
    end
    note($sformatf("%0d steps acknowledged at the timed edge", on_edge));
    if (on_edge == 0) fail("no step of the sweep met the acknowledge edge");
  endtask

  task automatic test_reset_single();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [20:0] bits;
    bit aborted;
    bit busy_seen;
    int length;
    longint quickest;
    realtime write_ack_time;
    bring_up();
    start_traffic(TRAFFIC_MIXED);
    wait_cycles(200 + $urandom_range(300));

    // TAP reset alone
    note("tap_trst_n alone under traffic");
    tap_reset_pulse();
    tap_scan(1'b0, 21'b0, 1'b0, bits, aborted);
    if (bits !== 21'b0) fail($sformatf("data register reads %h after tap_trst_n", bits));
    tap_capture_read(bits);
    if (bits[0]) fail("BIST busy after tap_trst_n");
    wait_cycles(200);

    // cfg reset alone, then a read in the first cycle after it
    note("cfg_rst_n alone under traffic");
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after cfg_rst_n");
    reg_expect(ADDR_CONTROL, 32'd1, 32'h1, "CONTROL after cfg_rst_n");
    wait_cycles(200);

    // Time the first access after cfg_rst_n against plain accesses
    // The cfg half reads the core's idle flag as busy through its reset, so
    // the first request after it waits for the flag to cross again. It must
    // take at least two cfg cycles more than the quickest plain access. The
    // gaps vary the phase of core_clk against cfg_clk for both kinds.
    note("first access after cfg_rst_n against plain accesses");
    quickest = CFG_TIMEOUT;
    for (int k = 0; k < 12; k++) begin
      repeat (k % 6) @(posedge cfg_clk);
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID between cfg resets");
      if (last_access_cfg_cycles < quickest) quickest = last_access_cfg_cycles;
    end
    for (int k = 0; k < 6; k++) begin
      repeat (k) @(posedge cfg_clk);
      #2.0;
      cfg_rst_n = 1'b0;
      repeat (4) @(posedge cfg_clk);
      #2.0;
      cfg_rst_n = 1'b1;
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after cfg_rst_n");
      if (last_access_cfg_cycles < quickest + 2)
        fail($sformatf("first access after cfg_rst_n took %0d cfg cycles, a plain one %0d", last_access_cfg_cycles, quickest));
      note($sformatf("first access after cfg_rst_n took %0d cfg cycles, the quickest plain one %0d", last_access_cfg_cycles, quickest));
    end

    // Sweep the cfg reset over a held write
    note("cfg_rst_n over every cycle of a held write");
    reg_write(ADDR_DATA2, 32'h1234_5678);
    length = int'(last_access_cfg_cycles);
    for (int k = 0; k <= length + 2; k++) begin
      old_value = registers.data[2];
      new_value = $urandom;
      fork
        cfg_reset_after(k);
        cfg_access(1'b1, ADDR_DATA2, new_value, data, aborted);
      join
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("ID after cfg_rst_n at cycle %0d of a write", k));
      reg_read(ADDR_DATA2, data);
      if (!aborted && data !== new_value) fail($sformatf("acknowledged write lost by cfg_rst_n at cycle %0d", k));
      else if (data !== old_value && data !== new_value) fail($sformatf("DATA2 reads %h after cfg_rst_n at cycle %0d, expected %h or %h", data, k, old_value, new_value));
      registers.data[2] = data;
    end
    note($sformatf("swept %0d positions", length + 3));

    // Core reset alone under traffic
    note("core_rst_n alone under traffic");
    wait_cycles($urandom_range(100));
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in the first cycle after core_rst_n");
    if (pwr_slice_en !== 1'b0) fail("pwr_slice_en high after core_rst_n");
    reg_expect(ADDR_STATUS, {29'b0, POWER_OFF}, 32'h7, "state after core_rst_n");
    check_data("DATA after core_rst_n");
    wait_cycles(300);

    // Sweep the core reset over a held write
    note("core_rst_n over every cycle of a held write");
    reg_write(ADDR_DATA1, 32'h55AA_0FF0);
    length = int'(last_ack_cycle - last_req_cycle);
    for (int k = 0; k <= length + 2; k++) begin
      new_value = $urandom;
      fork
        core_reset_after(k);
        cfg_access(1'b1, ADDR_DATA1, new_value, data, aborted);
      join
      write_ack_time = ack_rise_time;
      if (aborted) fail($sformatf("write aborted by core_rst_n at cycle %0d", k));
      reg_read(ADDR_DATA1, data);
      if (write_ack_time < core_fall_time) begin
        if (data !== 32'b0) fail($sformatf("DATA1 reads %h after core_rst_n following the acknowledge", data));
      end else if (data !== new_value) begin
        fail($sformatf("write held over core_rst_n at cycle %0d: DATA1 reads %h, expected %h (cfg_ack rose %0.2f ns after core_rst_n fell)",
                       k, data, new_value, write_ack_time - core_fall_time));
      end
      registers.data[1] = data;
    end
    note($sformatf("swept %0d positions", length + 3));
    stop_traffic();
    sync_staging();
    core_reset_at_acknowledge();

    // cfg reset while an off request waits for its drain
    note("cfg_rst_n while an off request waits");
    power_on();
    enable_classify();
    start_traffic(TRAFFIC_ONE_BEAT);
    wait_cycles(200);
    classify_state = 2;
    slices_usable = 1'b0;
    fork
      cfg_reset_after(3);
      cfg_access(1'b1, ADDR_POWER, 32'd0, data, aborted);
    join
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after cfg_rst_n during an off request");
    wait_power_state(POWER_OFF, 4'h0, 100, "off request carried out after cfg_rst_n");
    classify_state = 0;
    registers.enable = 1'b0;
    stop_traffic();

    // TAP reset over the BIST start crossing
    note("tap_trst_n over the BIST start");
    for (int position = 0; position < 6; position++) begin
      int edge_count;
      edge_count = (position == 0) ? 12 : 21 + position;
      fork
        begin
          repeat (edge_count) @(posedge tck);
          #3.0;
          tap_trst_n = 1'b0;
          repeat (4) @(posedge tck);
          #3.0;
          tap_trst_n = 1'b1;
        end
        begin
          @(posedge tck);
          tap_scan(1'b0, 21'd1, 1'b1, bits, aborted);
        end
      join

      // Poll for busy once the synchronizers have let the register out of reset
      repeat (2) @(posedge tck);
      busy_seen = 1'b0;
      for (int poll = 0; poll < 8 && !busy_seen; poll++) begin
        tap_capture_read(bits);
        busy_seen = bits[0];
      end
      if (position >= 3 && !busy_seen) fail($sformatf("BIST lost by tap_trst_n %0d tck cycles after the update", position - 2));
      if (position <= 1 && busy_seen) fail($sformatf("BIST started by a scan cut short at position %0d", position));
      if (busy_seen) begin
        bist_wait(bits, busy_seen);
        if (bits[20:2] !== {3'b000, 16'hFFFF}) fail($sformatf("BIST fail bits %h after tap_trst_n", bits[20:2]));
        begin
          acl_tables cleared;
          cleared = latest().copy();
          cleared.clear_all();
          add_version(cleared, 1'b1);
        end
      end
    end
    start_traffic(TRAFFIC_SHORT);
    wait_cycles(300);
    stop_traffic();
  endtask

  task automatic test_reset_all();
    bit [20:0] bits;
    bit [31:0] data;
    bit aborted;
    bring_up();
    for (int round = 0; round < 2; round++) begin
      note($sformatf("all resets together, round %0d", round));
      start_traffic(TRAFFIC_MIXED);
      wait_cycles(100 + $urandom_range(400));
      fork
        begin
          wait_cycles($urandom_range(30));
          #0.2;
          core_rst_n = 1'b0;
          cfg_rst_n = 1'b0;
          tap_trst_n = 1'b0;
          if (round == 0) begin
            fork
              begin
                repeat (4) @(posedge core_clk);
                #0.2;
                core_rst_n = 1'b1;
              end
              begin
                repeat (4) @(posedge cfg_clk);
                #0.7;
                cfg_rst_n = 1'b1;
              end
              begin
                repeat (4) @(posedge tck);
                #1.3;
                tap_trst_n = 1'b1;
              end
            join
          end else begin
            repeat (4) @(posedge tck);
            #1.3;
            core_rst_n = 1'b1;
            cfg_rst_n = 1'b1;
            tap_trst_n = 1'b1;
          end
        end
        begin
          cfg_access(1'b1, ADDR_DATA3, $urandom, data, aborted);
        end
        begin
          tap_scan(1'b1, 21'b0, 1'b0, bits, aborted);
        end
      join
      fork
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID right after the resets");
        begin
          tap_scan(1'b0, 21'b0, 1'b0, bits, aborted);
          if (bits !== 21'b0) fail($sformatf("data register reads %h after the resets", bits));
        end
      join
      reg_expect(ADDR_STATUS, {29'b0, POWER_OFF}, 32'h7, "state after the resets");
      reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL after the resets");
      tap_capture_read(bits);
      if (bits[0]) fail("BIST busy after the resets");
      wait_cycles(200);
      stop_traffic();
      sync_staging();
      power_on();
      load_rule_set(4, 3, 4);
      enable_classify();
      start_traffic(TRAFFIC_MIXED);
      wait_cycles(800);
      stop_traffic();
    end
  endtask

  task automatic test_bist();
    bring_up();
    start_traffic(TRAFFIC_ONE_BEAT);
    wait_cycles(300);
    note("BIST with the slices on");
    run_bist(1'b1, 1'b0);
    reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL.enable after BIST");
    wait_power_state(POWER_ON, 4'hF, 100, "slices ready after BIST");
    slices_usable = 1'b1;
    wait_cycles(300);
    if (verdicts_classified == 0) fail("no classified verdicts before BIST");
    load_rule_set(4, 3, 4);
    enable_classify();
    wait_cycles(500);
    stop_traffic();

    note("BIST with the slices off");
    power_off();
    start_traffic(TRAFFIC_ONE_BEAT);
    run_bist(1'b0, 1'b1);
    wait_cycles(300);
    stop_traffic();
    power_on();
    load_rule_set(4, 3, 4);
    enable_classify();
    start_traffic(TRAFFIC_MIXED);
    wait_cycles(600);
    stop_traffic();
    bist_runs_after_slices_off();
    bist_start_meets_first_word(1'b1, 1, 7);
    bist_request_over_core_resets();
    bist_start_meets_first_word(1'b0, 1, 7);
  endtask

  // Stop a run that hangs
  initial begin : watchdog
    #(400_000.0);
    fail($sformatf("watchdog: %s still running", test_name));
    $finish;
  end

  // Run the test named by +test
  initial begin : main
    #0.01;
    note($sformatf("seed %0d, core period %0.3f ns", seed, core_period));
    case (test_name)
      "workload": test_workload();
      "short_packets": test_short_packets();
      "long_lists": test_long_lists();
      "latency": test_latency();
      "table_traffic": test_table_traffic();
      "malformed": test_malformed();
      "over_32": test_over_32();
      "power": test_power();
      "power_events": test_power_events();
      "reset_single": test_reset_single();
      "reset_all": test_reset_all();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain(2000);
    closing_checks();
    note($sformatf("%0d packets, %0d verdicts, %0d classified, %0d with a nonzero priority, %0d cycles",
                   packets_taken, verdicts, verdicts_classified, verdicts_prioritized, cycle));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
