// Slice table command sequencer
module acl_table_seq
  import acl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Command from the registers
  input  logic             tcmd_valid,
  input  logic             tcmd_write,
  input  logic [2:0]       tcmd_table,
  input  logic [1:0]       tcmd_slice,
  output logic             done,
  output logic             error,
  output logic [63:0]      rdata,

  // Beat link, through the dispatcher
  output logic             request,
  input  logic             sent,

  // Slice answers, after the clamps
  input  logic [3:0]       rsp_valid,
  input  logic [3:0][63:0] rsp_data,
  input  logic             rail_fail,
  input  logic             rail_failed,
  output logic             busy
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT_ANSWER,
    FINISH
  } step_t;

  step_t      step;
  logic [3:0] pending;
  logic [3:0] pending_next;
  logic [1:0] read_slice;
  logic       answered;
  logic       answer_done;
  logic       step_done;
  logic       rail_down;

  // Wait for every slice a write reaches, or for the one a read names
  assign pending_next = pending & ~rsp_valid;
  assign answered = pending_next == 4'd0;

  // Take the failed flag too, since a command can start in the cycle after
  // the failure pulse, when the slices never answer again
  assign rail_down = rail_fail | rail_failed;

  // Send the command once on the shared link, then collect the answers
  // A rail failure ends a waiting command with an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      pending <= '0;
      read_slice <= '0;
      step_done <= 1'b0;
      error <= 1'b0;
    end else begin
      step_done <= 1'b0;
      error <= 1'b0;
      case (step)
        IDLE: begin
          if (tcmd_valid && tcmd_table != TABLE_ACTION) begin
            step <= SEND;
            read_slice <= tcmd_slice;
            pending <= tcmd_write ? 4'hf : 4'(1) << tcmd_slice;
          end
        end

        SEND: begin
          if (rail_down) begin
            step <= FINISH;
            pending <= '0;
            step_done <= 1'b1;
            error <= 1'b1;
          end else if (sent) begin
            step <= WAIT_ANSWER;
          end
        end

        WAIT_ANSWER: begin
          pending <= pending_next;
          if (rail_down) begin
            step <= FINISH;
            pending <= '0;
            step_done <= 1'b1;
            error <= 1'b1;
          end else if (answered) begin
            step <= FINISH;
          end
        end

        default: begin
          if (!tcmd_valid && !step_done) begin
            step <= IDLE;
          end
        end
      endcase
    end
  end

  // Pass the entry read straight on, since the registers take it with done
  assign rdata = rsp_data[read_slice];

  assign request = step == SEND;
  assign answer_done = (step == WAIT_ANSWER) & answered & ~rail_down;
  assign done = step_done | answer_done;
  assign busy = step != IDLE;

endmodule
