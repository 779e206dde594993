// BIST sequencer
module acl_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  output logic        ingress_hold,
  input  logic        block_idle,
  input  logic        slices_on,
  output logic        slice_bist_start,
  input  logic [3:0]  slice_bist_done,
  input  logic [15:0] slice_bist_fail,
  output logic        top_bist_start,
  input  logic        top_bist_done,
  input  logic [2:0]  top_bist_fail,
  output logic        enable_clear,
  output logic        busy,
  output logic        done,
  output logic [18:0] fail
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    RUN
  } step_t;

  step_t      step;
  logic       request_seen;
  logic       request_last;
  logic [2:0] settle;
  logic [3:0] slice_cleared;
  logic       top_cleared;
  logic       slices_tested;
  logic       slices_finished;
  logic       top_finished;
  logic       idle_seen;
  logic [3:0] slice_done_seen;
  logic [15:0] slice_fail_seen;
  logic       top_done_seen;
  logic [2:0] top_fail_seen;

  // Register the inputs that come from the bands and the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
      slice_done_seen <= '0;
      slice_fail_seen <= '0;
      top_done_seen <= 1'b0;
      top_fail_seen <= '0;
    end else begin
      idle_seen <= block_idle;
      slice_done_seen <= slice_bist_done;
      slice_fail_seen <= slice_bist_fail;
      top_done_seen <= top_bist_done;
      top_fail_seen <= top_bist_fail;
    end
  end

  // Bring the start request over and keep its last value
  // Neither stage nor the last value is reset, so they follow the request
  // through a core reset, and only a request that rises after the release
  // starts a run. A value left in the TAP register from power-up, or held
  // there by a TAP reset with tck stopped, never does.
  sync_2ff u_start_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(start_request),
    .q(request_seen)
  );

  always_ff @(posedge clk) begin
    request_last <= request_seen;
  end

  // Count an engine as finished once its done has fallen and risen again
  // An engine keeps done high from its last run until it sees the new start,
  // which reaches it a few cycles late.
  assign slices_tested = slice_bist_start && slices_on;
  assign slices_finished = !slices_tested || &(slice_cleared & slice_done_seen);
  assign top_finished = top_cleared && top_done_seen;

  // Run the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      settle <= '0;
      slice_cleared <= '0;
      top_cleared <= 1'b0;
      ingress_hold <= 1'b0;
      slice_bist_start <= 1'b0;
      top_bist_start <= 1'b0;
      enable_clear <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      enable_clear <= 1'b0;

      case (step)
        IDLE: begin
          if (request_seen && !request_last) begin
            step <= HOLD;
            settle <= '0;
            ingress_hold <= 1'b1;
            enable_clear <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        // Let a beat taken as in_tready falls reach the idle flag first
        // The hold reaches the ingress a cycle late, and the flag takes two
        // registers back.
        HOLD: begin
          if (settle != 3'd6) begin
            settle <= settle + 1'b1;
          end else if (idle_seen) begin
            step <= RUN;
            slice_cleared <= '0;
            top_cleared <= 1'b0;
            slice_bist_start <= slices_on;
            top_bist_start <= 1'b1;
          end
        end

        default: begin
          slice_cleared <= slice_cleared | ~slice_done_seen;
          top_cleared <= top_cleared | !top_done_seen;
          if (slices_finished && top_finished) begin
            step <= IDLE;
            fail <= {top_fail_seen, slices_tested ? slice_fail_seen : 16'hffff};
            slice_bist_start <= 1'b0;
            top_bist_start <= 1'b0;
            ingress_hold <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
