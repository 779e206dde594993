// Slice power controller
module acl_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       on_req,
  input  logic       off_req,
  output logic       off_done,
  input  logic       pwr_slice_good,
  input  logic       slices_idle,
  output logic [2:0] state,
  output logic       rail_failed,
  output logic       close_open,
  output logic       rail_fail,
  output logic       leave_on,
  output logic       iso_n_next,
  output logic       slice_rst_n,
  output logic       slice_clk_en_next,
  output logic       pwr_slice_en
);

  import acl_pkg::*;

  function automatic int count_width(int cycles);
    int width;
    width = 1;
    while ((1 << width) < cycles) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_BITS = count_width(SLICE_RESET_CYCLES);
  localparam logic [COUNT_BITS-1:0] RESET_LAST = COUNT_BITS'(SLICE_RESET_CYCLES - 1);
  localparam logic [COUNT_BITS-1:0] DRAIN_SETTLE = COUNT_BITS'(5);

  logic                  good_seen;
  logic                  shutdown;
  logic [COUNT_BITS-1:0] count;
  logic                  connect_q;
  logic                  release_q;
  logic                  clock_q;
  logic                  enable_q;
  logic                  off_pending;
  logic                  on_pending;

  logic [2:0]            state_next;
  logic                  shutdown_next;
  logic [COUNT_BITS-1:0] count_next;
  logic                  connect_next;
  logic                  release_next;
  logic                  clock_next;
  logic                  enable_next;
  logic                  on_pending_next;
  logic                  off_wanted;
  logic                  off_reached;
  logic                  rail_lost;
  logic                  idle_seen;

  // Bring the rail good over
  sync_2ff u_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_slice_good),
    .q(good_seen)
  );

  // Register the idle flag, which comes from both bands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= slices_idle;
    end
  end

  // Detect a rail failure while the slices are powered
  assign rail_lost = !good_seen && !shutdown && (state == POWER_RESET || state == POWER_ON || state == POWER_DRAIN);
  assign off_wanted = off_pending || off_req;

  // Choose the next step
  // The shutdown steps after Drain report the Drain code, with the output
  // flops themselves counting the steps.
  always_comb begin
    state_next = state;
    shutdown_next = shutdown;
    count_next = count;
    connect_next = connect_q;
    release_next = release_q;
    clock_next = clock_q;
    enable_next = enable_q;
    on_pending_next = on_pending && !off_req;
    off_reached = 1'b0;

    if (rail_lost) begin
      state_next = POWER_DRAIN;
      shutdown_next = 1'b1;
      connect_next = 1'b0;
    end else begin
      case (state)
        POWER_OFF: begin
          off_reached = off_req;
          if (on_req) begin
            state_next = POWER_WAIT_LOW;
          end
        end

        POWER_WAIT_LOW: begin
          if (off_req) begin
            state_next = POWER_OFF;
            off_reached = 1'b1;
          end else if (!good_seen) begin
            state_next = POWER_WAIT_HIGH;
            enable_next = 1'b1;
          end
        end

        POWER_WAIT_HIGH, POWER_RESET: begin
          if (off_req) begin
            state_next = POWER_OFF;
            release_next = 1'b0;
            clock_next = 1'b0;
            enable_next = 1'b0;
            off_reached = 1'b1;
          end else if (state == POWER_WAIT_HIGH) begin
            if (good_seen) begin
              state_next = POWER_RESET;
              clock_next = 1'b1;
              count_next = '0;
            end
          end else if (release_q) begin
            state_next = POWER_ON;
            connect_next = 1'b1;
          end else begin
            count_next = count + 1'b1;
            release_next = count == RESET_LAST;
          end
        end

        POWER_ON: begin
          if (off_req) begin
            state_next = POWER_DRAIN;
            count_next = '0;
          end
        end

        default: begin
          if (on_req) begin
            on_pending_next = 1'b1;
          end
          // Wait a few cycles before trusting the idle flag, because a
          // packet dispatched in the last cycle of On reaches it late: the
          // close reaches the dispatcher a cycle after Drain starts, and the
          // flag takes two registers back.
          if (!shutdown) begin
            if (count != DRAIN_SETTLE) begin
              count_next = count + 1'b1;
            end else if (idle_seen) begin
              shutdown_next = 1'b1;
              connect_next = 1'b0;
            end
          end else if (release_q) begin
            release_next = 1'b0;
          end else if (clock_q) begin
            clock_next = 1'b0;
          end else begin
            enable_next = 1'b0;
            shutdown_next = 1'b0;
            on_pending_next = 1'b0;
            off_reached = off_wanted;
            state_next = (on_pending || on_req) ? POWER_WAIT_LOW : POWER_OFF;
          end
        end
      endcase
    end
  end

  // Step the controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= POWER_OFF;
      shutdown <= 1'b0;
      count <= '0;
      connect_q <= 1'b0;
      release_q <= 1'b0;
      clock_q <= 1'b0;
      enable_q <= 1'b0;
      on_pending <= 1'b0;
      off_pending <= 1'b0;
      off_done <= 1'b0;
      close_open <= 1'b0;
      leave_on <= 1'b0;
      rail_fail <= 1'b0;
      rail_failed <= 1'b0;
    end else begin
      state <= state_next;
      shutdown <= shutdown_next;
      count <= count_next;
      connect_q <= connect_next;
      release_q <= release_next;
      clock_q <= clock_next;
      enable_q <= enable_next;
      on_pending <= on_pending_next;
      off_pending <= off_wanted && !off_reached;
      off_done <= off_reached;
      close_open <= state_next == POWER_DRAIN && state != POWER_DRAIN;
      leave_on <= state == POWER_ON && state_next != POWER_ON;
      rail_fail <= rail_lost;
      if (rail_lost) begin
        rail_failed <= 1'b1;
      end else if (on_req) begin
        rail_failed <= 1'b0;
      end
    end
  end

  // Keep the rail open in scan mode. The isolation control and the slice
  // clock enable leave as their next values: copies of connect_q beside each
  // slice's clamps and of clock_q beside each slice's clock gate
  // (acl_enable_stage) register them and hold them open in scan mode.
  assign iso_n_next = connect_next;
  assign slice_clk_en_next = clock_next;
  assign pwr_slice_en = enable_q | scan_mode;
  assign slice_rst_n = release_q;

endmodule
