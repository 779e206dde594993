// Kantele-ACL block top
module kantele_acl
  import acl_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         tck,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         tap_trst_n,

  // Ingress
  input  logic [511:0] in_tdata,
  input  logic [3:0]   in_tkeep,
  input  logic [3:0]   in_tuser,
  input  logic         in_tvalid,
  output logic         in_tready,

  // Verdicts
  output logic [159:0] out_tdata,
  output logic         out_tvalid,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Power control
  output logic         pwr_slice_en,
  input  logic         pwr_slice_good,

  // TAP data register
  input  logic         tap_select,
  input  logic         tap_capture,
  input  logic         tap_shift,
  input  logic         tap_update,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // Scan, the top chains stitched by the flow
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  // Clocks and resets
  logic clk;
  logic cfg_clock;
  logic rst_n;
  logic cfg_reset_n;
  logic        core_reset_cfg_n;
  logic tap_reset_n;
  logic west_rst_n;
  logic east_rst_n;
  logic ingress_port_rst_n;
  logic verdict_port_rst_n;

  // Register port to core
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  // Registers
  logic         classify_enable;
  logic         power_on_req;
  logic         power_off_req;
  logic         tcmd_valid;
  logic         tcmd_write;
  logic [2:0]   tcmd_table;
  logic [1:0]   tcmd_slice;
  logic [8:0]   tcmd_index;
  logic [127:0] tcmd_data;
  logic [63:0]  tcmd_words;
  logic         tcmd_done;
  logic         tcmd_error;
  logic [127:0] tcmd_rdata;
  logic         top_busy;
  logic         enable_clear;

  // Power controller
  logic       power_off_done;
  logic [2:0] power_state;
  logic       rail_failed;
  logic       close_open;
  logic       close_request;
  logic       rail_fail;
  logic       leave_on;
  logic       iso_n_next;
  logic       slice_rst_n;
  logic       slice_clk_en_next;
  logic       slices_on;
  logic       slices_idle;

  // BIST
  logic        bist_start_request;
  logic        bist_busy;
  logic        bist_done;
  logic [18:0] bist_fail;
  logic        ingress_hold;
  logic        block_idle;
  logic        bist_enable_clear;
  logic        slice_bist_start;
  logic        top_bist_start;
  logic        top_bist_done;
  logic [2:0]  top_bist_fail;
  logic        top_bist_busy;
  logic        top_bist_active;
  logic [7:0]  top_bist_address;
  logic        top_bist_data;
  logic        top_bist_action_ce;
  logic        top_bist_action_we;
  logic        top_bist_reorder_wen;
  logic        top_bist_reorder_ren;
  logic [127:0] action_low_rdata;
  logic [127:0] action_high_rdata;
  logic [63:0]  reorder_rdata;

  // Ingress beat
  logic [1:0]       ingress_hold_all;
  logic             consume;
  logic             beat_valid;
  logic             beat_start;
  logic             beat_format;
  logic [3:0]       beat_first;
  logic [3:0]       beat_tail;
  logic [3:0]       beat_head;
  logic [7:0]       beat_length;
  logic [7:0]       beat_sl;
  logic [3:0][63:0] beat_element;
  logic             ingress_empty;
  logic             ingress_word_taken;
  logic             ingress_ready_idle;

  // Dispatcher, registered toward the east band and the north pocket
  logic [3:0]          push;
  logic [TAG_BITS-1:0] push_tag;
  logic [7:0]          push_length;
  logic                push_sl_range;
  logic                push_format;
  logic [3:0]          push_truncate;
  logic [2:0]          push_truncate_entry;
  logic                close_valid;
  logic [TAG_BITS-1:0] close_tag;
  logic [7:0]          close_length;
  logic                close_truncated;
  logic                close_sl_range;
  logic                close_format;
  logic                bypass_valid;
  logic                queues_idle;
  logic                west_idle;
  logic                command_taken;
  logic                error_stray;
  logic                error_format;

  // Per slice
  logic [3:0]                slice_clk;
  logic [3:0]                slice_iso_n;
  logic [3:0]                slice_ready;
  logic [3:0]                queue_ready;
  logic [3:0][TAG_BITS-1:0]  queue_tag;
  logic [3:0][28:0]          queue_status;
  logic [3:0]                queue_at_head;
  logic [3:0]                queue_at_next;
  logic [3:0]                queue_at_after;

  // Beat link fields from the dispatcher, and the link itself
  logic [3:0][3:0]  beat_mask;
  logic [3:0]       beat_link_first;
  logic [1:0]       beat_cmd;
  logic [1:0]       beat_lane;
  logic [3:0]       beat_select;
  logic [255:0]     link_data;
  logic [3:0]       link_first;
  logic [7:0]       link_len;
  logic [7:0]       link_sl;
  logic [1:0]       link_cmd;
  logic [1:0]       link_lane;
  logic [3:0][3:0]  link_mask;
  logic [3:0]       link_select;

  // Slice returns, before and after the clamps
  logic [3:0][88:0] slice_return;
  logic [3:0][88:0] clamped_return;
  logic [3:0]       vrd_valid;
  logic [3:0][6:0]  vrd_priority;
  logic [3:0][8:0]  vrd_rule;
  logic [3:0]       rsp_valid;
  logic [3:0][63:0] rsp_data;
  logic [3:0]       ready_return;
  logic [3:0]       consumed_return;
  logic [3:0]       bist_done_return;
  logic [15:0]      bist_fail_return;
  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_out;

  // Table commands
  logic        command_request;
  logic        command_sent;
  logic        table_done;
  logic        table_error;
  logic [63:0] table_rdata;
  logic        table_busy;
  logic        action_done;
  logic [127:0] action_rdata;

  // Merge, reorder and action
  logic [3:0]          pop_return;
  logic                bypass_pop_return;
  logic [TAG_BITS-1:0] head_tag;
  logic [TAG_BITS-1:0] head_next_tag;
  logic [TAG_BITS-1:0] head_after_tag;
  logic                bypass_ready;
  logic                bypass_at_head;
  logic                bypass_at_next;
  logic                bypass_at_after;
  logic                merge_valid;
  logic [TAG_BITS-1:0] merge_tag;
  logic [28:0]         merge_status;
  logic                action_hold;
  logic                issue_valid;
  logic [28:0]         issue_status;
  logic                action_idle;
  logic                out_valid;

  // Select tck in scan mode
  clk_mux u_core_clk_mux (
    .clk0(core_clk),
    .clk1(tck),
    .select(scan_mode),
    .clk_out(clk)
  );

  clk_mux u_cfg_clk_mux (
    .clk0(cfg_clk),
    .clk1(tck),
    .select(scan_mode),
    .clk_out(cfg_clock)
  );

  // Synchronize each domain's reset
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clock),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cfg_reset_n)
  );

  // Copy the core reset into the cfg domain
  // It stops an acknowledge already on its way from ending a request that
  // the core reset then undoes, so the request is carried out after it.
  reset_sync u_core_reset_cfg (
    .clk(cfg_clock),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_cfg_n)
  );

  // Carry the core reset into the west and east bands through a register
  // in each, and give each band's port gate a synchronizer of its own, so
  // the gate still closes at once
  acl_reset_stage u_west_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(west_rst_n)
  );

  acl_reset_stage u_east_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(east_rst_n)
  );

  reset_sync u_ingress_reset (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ingress_port_rst_n)
  );

  reset_sync u_verdict_reset (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(verdict_port_rst_n)
  );

  reset_sync u_tap_reset (
    .clk(tck),
    .rst_n_in(tap_trst_n),
    .scan_mode(scan_mode),
    .rst_n_out(tap_reset_n)
  );

  // Register port and core registers
  acl_cfg_port u_cfg_port (
    .cfg_clk(cfg_clock),
    .cfg_rst_n(cfg_reset_n),
    .core_reset_cfg_n(core_reset_cfg_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .core_clk(clk),
    .core_rst_n(rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata)
  );

  assign top_busy = top_bist_busy | bist_busy;
  assign enable_clear = leave_on | bist_enable_clear;

  // Close an open packet at power-off and at BIST start
  assign close_request = close_open | bist_enable_clear;

  acl_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .power_on_req(power_on_req),
    .power_off_req(power_off_req),
    .power_off_done(power_off_done),
    .power_state(power_state),
    .rail_failed(rail_failed),
    .slices_ready(slice_ready),
    .top_busy(top_busy),
    .enable_clear(enable_clear),
    .classify_enable(classify_enable),
    .error_stray(error_stray),
    .error_format(error_format),
    .tcmd_valid(tcmd_valid),
    .tcmd_write(tcmd_write),
    .tcmd_table(tcmd_table),
    .tcmd_slice(tcmd_slice),
    .tcmd_index(tcmd_index),
    .tcmd_data(tcmd_data),
    .tcmd_words(tcmd_words),
    .tcmd_done(tcmd_done),
    .tcmd_error(tcmd_error),
    .tcmd_rdata(tcmd_rdata)
  );

  // Power controller
  assign slices_idle = queues_idle & ~table_busy;
  assign slices_on = power_state == POWER_ON;

  acl_power_ctrl u_power (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .on_req(power_on_req),
    .off_req(power_off_req),
    .off_done(power_off_done),
    .pwr_slice_good(pwr_slice_good),
    .slices_idle(slices_idle),
    .state(power_state),
    .rail_failed(rail_failed),
    .close_open(close_open),
    .rail_fail(rail_fail),
    .leave_on(leave_on),
    .iso_n_next(iso_n_next),
    .slice_rst_n(slice_rst_n),
    .slice_clk_en_next(slice_clk_en_next),
    .pwr_slice_en(pwr_slice_en)
  );

  // TAP data register and BIST sequencer
  acl_tdr u_tdr (
    .tck(tck),
    .trst_n(tap_reset_n),
    .tap_select(tap_select),
    .tap_capture(tap_capture),
    .tap_shift(tap_shift),
    .tap_update(tap_update),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .bist_start(bist_start_request),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  assign block_idle = west_idle & ~issue_valid & action_idle & ~table_busy;

  acl_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .start_request(bist_start_request),
    .ingress_hold(ingress_hold),
    .block_idle(block_idle),
    .slices_on(slices_on),
    .slice_bist_start(slice_bist_start),
    .slice_bist_done(bist_done_return),
    .slice_bist_fail(bist_fail_return),
    .top_bist_start(top_bist_start),
    .top_bist_done(top_bist_done),
    .top_bist_fail(top_bist_fail),
    .enable_clear(bist_enable_clear),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail)
  );

  acl_top_bist u_top_bist (
    .clk(clk),
    .rst_n(east_rst_n),
    .bist_start(top_bist_start),
    .bist_done(top_bist_done),
    .bist_fail(top_bist_fail),
    .busy(top_bist_busy),
    .active(top_bist_active),
    .address(top_bist_address),
    .data(top_bist_data),
    .action_ce(top_bist_action_ce),
    .action_we(top_bist_action_we),
    .action_low_rdata(action_low_rdata),
    .action_high_rdata(action_high_rdata),
    .reorder_wen(top_bist_reorder_wen),
    .reorder_ren(top_bist_reorder_ren),
    .reorder_rdata(reorder_rdata)
  );

  // Ingress register, closed while BIST or the SRAM clear runs
  assign ingress_hold_all = {ingress_hold, top_bist_busy};

  acl_ingress u_ingress (
    .clk(clk),
    .rst_n(west_rst_n),
    .port_rst_n(ingress_port_rst_n),
    .test_enable(scan_en),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .hold(ingress_hold_all),
    .consume(consume),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_format(beat_format),
    .beat_first(beat_first),
    .beat_tail(beat_tail),
    .beat_head(beat_head),
    .beat_length(beat_length),
    .beat_sl(beat_sl),
    .beat_element(beat_element),
    .empty(ingress_empty),
    .word_taken(ingress_word_taken),
    .ready_idle(ingress_ready_idle)
  );

  // Dispatcher
  acl_dispatch u_dispatch (
    .clk(clk),
    .rst_n(west_rst_n),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_format(beat_format),
    .beat_first(beat_first),
    .beat_tail(beat_tail),
    .beat_head(beat_head),
    .beat_length(beat_length),
    .beat_sl(beat_sl),
    .consume(consume),
    .ingress_empty(ingress_empty),
    .word_taken(ingress_word_taken),
    .ready_idle(ingress_ready_idle),
    .classify_enable(classify_enable),
    .slices_on(slices_on),
    .slice_reset(~slice_rst_n),
    .bist_busy(bist_busy),
    .close_open(close_request),
    .rail_fail(rail_fail),
    .ready_return(ready_return),
    .consumed_return(consumed_return),
    .slices_ready(slice_ready),
    .pop_return(pop_return),
    .bypass_pop_return(bypass_pop_return),
    .tag_return(issue_valid),
    .command_request(command_request),
    .command_write(tcmd_write),
    .command_slice(tcmd_slice),
    .command_sent(command_sent),
    .command_taken(command_taken),
    .link_mask(beat_mask),
    .link_first(beat_link_first),
    .link_cmd(beat_cmd),
    .link_lane(beat_lane),
    .link_select(beat_select),
    .push(push),
    .push_tag(push_tag),
    .push_length(push_length),
    .push_sl_range(push_sl_range),
    .push_format(push_format),
    .push_truncate(push_truncate),
    .push_truncate_entry(push_truncate_entry),
    .close_valid(close_valid),
    .close_tag(close_tag),
    .close_length(close_length),
    .close_truncated(close_truncated),
    .close_sl_range(close_sl_range),
    .close_format(close_format),
    .bypass_valid(bypass_valid),
    .queues_idle(queues_idle),
    .west_idle(west_idle),
    .error_stray(error_stray),
    .error_format(error_format)
  );

  // Beat link register, the only logic between the dispatcher and the slices
  acl_beat_link u_beat_link (
    .clk(clk),
    .rst_n(west_rst_n),
    .beat_element(beat_element),
    .beat_length(beat_length),
    .beat_sl(beat_sl),
    .mask(beat_mask),
    .first(beat_link_first),
    .cmd(beat_cmd),
    .lane(beat_lane),
    .select(beat_select),
    .command(command_sent),
    .command_data(tcmd_words),
    .command_index(tcmd_index[7:0]),
    .command_table(tcmd_table),
    .link_data(link_data),
    .link_first(link_first),
    .link_len(link_len),
    .link_sl(link_sl),
    .link_cmd(link_cmd),
    .link_lane(link_lane),
    .link_mask(link_mask),
    .link_select(link_select)
  );

  // Slice-side units, one set per slice
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    acl_packet_queue #(
      .SOURCE(s)
    ) u_queue (
      .clk(clk),
      .rst_n(east_rst_n),
      .flush(rail_fail),
      .test_enable(scan_en),
      .push_in(push[s]),
      .push_tag_in(push_tag),
      .push_length_in(push_length),
      .push_sl_range_in(push_sl_range),
      .push_format_in(push_format),
      .truncate_in(push_truncate[s]),
      .truncate_entry_in(push_truncate_entry),
      .verdict_valid(vrd_valid[s]),
      .verdict_priority(vrd_priority[s]),
      .verdict_rule(vrd_rule[s]),
      .head_ready(queue_ready[s]),
      .head_tag(queue_tag[s]),
      .head_status(queue_status[s]),
      .tag_at_head(queue_at_head[s]),
      .tag_at_next(queue_at_next[s]),
      .tag_at_after(queue_at_after[s]),
      .reorder_head_tag(head_tag),
      .reorder_next_tag(head_next_tag),
      .reorder_after_tag(head_after_tag),
      .issued(issue_valid),
      .source_ready({bypass_ready, queue_ready}),
      .source_at_head({bypass_at_head, queue_at_head}),
      .source_at_next({bypass_at_next, queue_at_next}),
      .source_at_after({bypass_at_after, queue_at_after})
    );

    // Clamp every slice output before any top logic, from a copy of the
    // controller's isolation register beside the clamps
    // The single register in the north pocket reached the 356 clamp gates
    // of the four slices through 585 ps of buffer tree (placed top of
    // 6dad04d).
    acl_enable_stage u_iso_enable (
      .clk(clk),
      .rst_n(rst_n),
      .enable_next(iso_n_next),
      .scan_mode(scan_mode),
      .enable(slice_iso_n[s])
    );

    iso_clamp #(
      .WIDTH(89)
    ) u_clamp (
      .data_in(slice_return[s]),
      .iso_n(slice_iso_n[s]),
      .data_out(clamped_return[s])
    );

    assign vrd_valid[s] = clamped_return[s][0];
    assign vrd_priority[s] = clamped_return[s][7:1];
    assign vrd_rule[s] = clamped_return[s][16:8];
    assign rsp_valid[s] = clamped_return[s][17];
    assign rsp_data[s] = clamped_return[s][81:18];
    assign ready_return[s] = clamped_return[s][82];
    assign bist_done_return[s] = clamped_return[s][83];
    assign bist_fail_return[4*s +: 4] = clamped_return[s][87:84];
    assign consumed_return[s] = clamped_return[s][88];

    // Gate the slice clock, from a copy of the controller's enable register
    // beside the gate
    // The gate is clocked ahead of the registers by the slice's own clock
    // latency, which leaves the enable less than a cycle.
    logic slice_clk_en;

    acl_enable_stage u_clk_enable (
      .clk(clk),
      .rst_n(rst_n),
      .enable_next(slice_clk_en_next),
      .scan_mode(scan_mode),
      .enable(slice_clk_en)
    );

    clk_gate u_clk_gate (
      .clk(clk),
      .enable(slice_clk_en),
      .test_enable(scan_mode),
      .gated_clk(slice_clk[s])
    );
  end

  // Slices
  acl_slice u_slice0 (
    .core_clk(slice_clk[0]),
    .rst_n(slice_rst_n),
    .link_data(link_data),
    .link_first(link_first),
    .link_len(link_len),
    .link_sl(link_sl),
    .link_cmd(link_cmd),
    .link_lane(link_lane),
    .link_mask(link_mask[0]),
    .link_select(link_select[0]),
    .vrd_valid(slice_return[0][0]),
    .vrd_priority(slice_return[0][7:1]),
    .vrd_rule(slice_return[0][16:8]),
    .rsp_valid(slice_return[0][17]),
    .rsp_data(slice_return[0][81:18]),
    .consumed(slice_return[0][88]),
    .ready(slice_return[0][82]),
    .bist_start(slice_bist_start),
    .bist_done(slice_return[0][83]),
    .bist_fail(slice_return[0][87:84]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[0 +: SLICE_CHAINS])
  );

  acl_slice u_slice1 (
    .core_clk(slice_clk[1]),
    .rst_n(slice_rst_n),
    .link_data(link_data),
    .link_first(link_first),
    .link_len(link_len),
    .link_sl(link_sl),
    .link_cmd(link_cmd),
    .link_lane(link_lane),
    .link_mask(link_mask[1]),
    .link_select(link_select[1]),
    .vrd_valid(slice_return[1][0]),
    .vrd_priority(slice_return[1][7:1]),
    .vrd_rule(slice_return[1][16:8]),
    .rsp_valid(slice_return[1][17]),
    .rsp_data(slice_return[1][81:18]),
    .consumed(slice_return[1][88]),
    .ready(slice_return[1][82]),
    .bist_start(slice_bist_start),
    .bist_done(slice_return[1][83]),
    .bist_fail(slice_return[1][87:84]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS+SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[SLICE_CHAINS +: SLICE_CHAINS])
  );

  acl_slice u_slice2 (
    .core_clk(slice_clk[2]),
    .rst_n(slice_rst_n),
    .link_data(link_data),
    .link_first(link_first),
    .link_len(link_len),
    .link_sl(link_sl),
    .link_cmd(link_cmd),
    .link_lane(link_lane),
    .link_mask(link_mask[2]),
    .link_select(link_select[2]),
    .vrd_valid(slice_return[2][0]),
    .vrd_priority(slice_return[2][7:1]),
    .vrd_rule(slice_return[2][16:8]),
    .rsp_valid(slice_return[2][17]),
    .rsp_data(slice_return[2][81:18]),
    .consumed(slice_return[2][88]),
    .ready(slice_return[2][82]),
    .bist_start(slice_bist_start),
    .bist_done(slice_return[2][83]),
    .bist_fail(slice_return[2][87:84]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS+2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  acl_slice u_slice3 (
    .core_clk(slice_clk[3]),
    .rst_n(slice_rst_n),
    .link_data(link_data),
    .link_first(link_first),
    .link_len(link_len),
    .link_sl(link_sl),
    .link_cmd(link_cmd),
    .link_lane(link_lane),
    .link_mask(link_mask[3]),
    .link_select(link_select[3]),
    .vrd_valid(slice_return[3][0]),
    .vrd_priority(slice_return[3][7:1]),
    .vrd_rule(slice_return[3][16:8]),
    .rsp_valid(slice_return[3][17]),
    .rsp_data(slice_return[3][81:18]),
    .consumed(slice_return[3][88]),
    .ready(slice_return[3][82]),
    .bist_start(slice_bist_start),
    .bist_done(slice_return[3][83]),
    .bist_fail(slice_return[3][87:84]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS+3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // Slice-table commands and their answers
  acl_table_seq u_table_seq (
    .clk(clk),
    .rst_n(east_rst_n),
    .tcmd_valid(tcmd_valid),
    .tcmd_write(tcmd_write),
    .tcmd_table(tcmd_table),
    .tcmd_slice(tcmd_slice),
    .done(table_done),
    .error(table_error),
    .rdata(table_rdata),
    .request(command_request),
    .sent(command_taken),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rail_fail(rail_fail),
    .rail_failed(rail_failed),
    .busy(table_busy)
  );

  assign tcmd_done = table_done | action_done;
  assign tcmd_error = table_error;
  assign tcmd_rdata = action_done ? action_rdata : {64'd0, table_rdata};

  // Merge, reorder buffer and action table
  acl_merge u_merge (
    .clk(clk),
    .rst_n(east_rst_n),
    .slice_ready(queue_ready),
    .slice_tag(queue_tag),
    .slice_status(queue_status),
    .slice_at_head(queue_at_head),
    .slice_at_next(queue_at_next),
    .slice_at_after(queue_at_after),
    .bypass_ready(bypass_ready),
    .bypass_at_head(bypass_at_head),
    .bypass_at_next(bypass_at_next),
    .bypass_at_after(bypass_at_after),
    .close_valid_in(close_valid),
    .close_tag_in(close_tag),
    .close_length_in(close_length),
    .close_flags_in({close_format, close_sl_range, close_truncated}),
    .bypass_valid_in(bypass_valid),
    .bypass_tag_in(push_tag),
    .bypass_length_in(push_length),
    .bypass_flags_in({push_format, push_sl_range, 1'b0}),
    .pop_return(pop_return),
    .bypass_pop_return(bypass_pop_return),
    .head_tag(head_tag),
    .head_next_tag(head_next_tag),
    .head_after_tag(head_after_tag),
    .issued(issue_valid),
    .merge_valid(merge_valid),
    .merge_tag(merge_tag),
    .merge_status(merge_status)
  );

  acl_reorder u_reorder (
    .clk(clk),
    .rst_n(east_rst_n),
    .merge_valid(merge_valid),
    .merge_tag(merge_tag),
    .merge_status(merge_status),
    .head_tag(head_tag),
    .head_next_tag(head_next_tag),
    .head_after_tag(head_after_tag),
    .hold(action_hold),
    .issue_valid(issue_valid),
    .issue_status(issue_status),
    .bist_active(top_bist_active),
    .bist_wen(top_bist_reorder_wen),
    .bist_ren(top_bist_reorder_ren),
    .bist_addr(top_bist_address[5:0]),
    .bist_data(top_bist_data),
    .rdata(reorder_rdata)
  );

  acl_action u_action (
    .clk(clk),
    .rst_n(east_rst_n),
    .test_enable(scan_en),
    .issue_valid(issue_valid),
    .issue_status(issue_status),
    .hold(action_hold),
    .tcmd_valid(tcmd_valid),
    .tcmd_write(tcmd_write),
    .tcmd_table(tcmd_table),
    .tcmd_index(tcmd_index),
    .tcmd_data(tcmd_data),
    .done(action_done),
    .rdata(action_rdata),
    .top_busy(top_busy),
    .bist_active(top_bist_active),
    .bist_ce(top_bist_action_ce),
    .bist_we(top_bist_action_we),
    .bist_addr(top_bist_address),
    .bist_data(top_bist_data),
    .low_rdata(action_low_rdata),
    .high_rdata(action_high_rdata),
    .idle(action_idle),
    .out_valid(out_valid),
    .out_data(out_tdata)
  );

  // Hold the verdict valid low while the core is in reset
  assign out_tvalid = out_valid & verdict_port_rst_n;

  // Gate the scan outputs
  scan_out_gate u_scan_out (
    .slice_chain_out(slice_scan_out),
    .scan_mode(scan_mode),
    .scan_out(scan_out)
  );

endmodule
