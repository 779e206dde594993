// TAP BIST data register
module acl_tdr (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_select,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [18:0] bist_fail
);

  logic [20:0] shift;
  logic        busy_seen;
  logic        done_seen;
  logic        busy_held;
  logic        done_held;
  logic [18:0] fail_seen;
  logic        start_request;
  logic [1:0]  start_wait;
  logic [20:0] status;

  // Bring busy and done over
  sync_2ff #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d({bist_busy, bist_done}),
    .q({busy_seen, done_seen})
  );

  // Hold busy, done and the fail bits in one stage
  // The core holds the fail bits while done is high, so they are taken
  // while the synchronized done is seen and reach the capture with it.
  always_ff @(posedge tck) begin
    if (!trst_n) begin
      busy_held <= 1'b0;
      done_held <= 1'b0;
      fail_seen <= '0;
    end else begin
      busy_held <= busy_seen;
      done_held <= done_seen;
      fail_seen <= done_seen ? bist_fail : '0;
    end
  end

  // Report busy until the core's answer to a start has come back
  // The start reaches the core within one tck cycle, and its busy and done
  // take three more to reach the held stage.
  always_ff @(posedge tck) begin
    if (!trst_n) begin
      start_wait <= '0;
    end else if (tap_select && tap_update && shift[0]) begin
      start_wait <= 2'd3;
    end else if (start_wait != 2'd0) begin
      start_wait <= start_wait - 2'd1;
    end
  end

  assign status = start_wait != 2'd0 ? 21'd1 : {fail_seen, done_held, busy_held};

  // Capture, shift and update
  always_ff @(posedge tck) begin
    if (!trst_n) begin
      shift <= '0;
    end else if (tap_select && tap_capture) begin
      shift <= status;
    end else if (tap_select && tap_shift) begin
      shift <= {tap_tdi, shift[20:1]};
    end
  end

  // Request a run with a pulse of one tck cycle
  // A pulse rather than a toggle, so that a TAP reset never makes a start.
  // The core sees it for about ten of its own cycles.
  always_ff @(posedge tck) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= tap_select && tap_update && shift[0];
    end
  end

  // Hold the output low from the moment the reset asserts
  assign tap_tdo = shift[0] & trst_n;
  assign bist_start = start_request;

endmodule
