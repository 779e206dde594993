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
  output logic        bist_start_toggle,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [18:0] bist_fail
);

  logic [20:0] shift;
  logic        busy_seen;
  logic        done_seen;
  logic        done_held;
  logic [18:0] fail_seen;
  logic        start_request;

  // Bring busy and done over
  sync_2ff #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d({bist_busy, bist_done}),
    .q({busy_seen, done_seen})
  );

  // Take the fail bits while done is seen, since the core holds them then
  // Done is reported one cycle later, together with the bits it qualifies,
  // so a capture never pairs a new done with old fail bits.
  always_ff @(posedge tck) begin
    if (!trst_n) begin
      fail_seen <= '0;
      done_held <= 1'b0;
    end else begin
      done_held <= done_seen;
      if (done_seen) begin
        fail_seen <= bist_fail;
      end
    end
  end

  // Capture, shift and update
  always_ff @(posedge tck) begin
    if (!trst_n) begin
      shift <= '0;
    end else if (tap_select && tap_capture) begin
      shift <= {fail_seen, done_held, busy_seen};
    end else if (tap_select && tap_shift) begin
      shift <= {tap_tdi, shift[20:1]};
    end
  end

  // Request a run with a pulse of one tck cycle
  // A pulse rather than a toggle, so that a TAP reset or a core reset can
  // never make a start out of a value left over from an earlier run. The
  // core sees it for about ten of its own cycles.
  always_ff @(posedge tck) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= tap_select && tap_update && shift[0];
    end
  end

  // Hold the output low from the moment the reset asserts
  assign tap_tdo = shift[0] & trst_n;
  assign bist_start_toggle = start_request;

endmodule
