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

  // Beat link, through the dispatcher: a request pulse, and the
  // dispatcher's registered pulse once the command is sent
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

  step_t       step;
  logic        command_valid;
  logic        command_write;
  logic [2:0]  command_table;
  logic [1:0]  command_slice;
  logic        sent_seen;
  logic        fail_seen;
  logic        failed_seen;
  logic [3:0]  answer_valid;
  logic [63:0] answer_data;
  logic [63:0] answer_held;
  logic [3:0]  pending;
  logic [3:0]  pending_next;
  logic [1:0]  read_slice;
  logic        answered;
  logic        rail_down;

  // Register every input on arrival
  // The north pocket's controls, the dispatcher's pulse and the slice
  // answers all come from afar, so each enters a flop here first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      sent_seen <= 1'b0;
      fail_seen <= 1'b0;
      failed_seen <= 1'b0;
      answer_valid <= '0;
    end else begin
      command_valid <= tcmd_valid;
      sent_seen <= sent;
      fail_seen <= rail_fail;
      failed_seen <= rail_failed;
      answer_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= tcmd_write;
    command_table <= tcmd_table;
    command_slice <= tcmd_slice;
  end

  // Keep the entry of the slice a read names, which may answer before the
  // dispatcher's pulse has come back
  always_ff @(posedge clk) begin
    answer_data <= rsp_data[read_slice];
    if (answer_valid[read_slice]) begin
      answer_held <= answer_data;
    end
  end

  // Wait for every slice a write reaches, or for the one a read names
  assign pending_next = pending & ~answer_valid;
  assign answered = pending_next == 4'd0;

  // Take the failed flag too, since a command can start in the cycle after
  // the failure pulse, when the slices never answer again
  assign rail_down = fail_seen | failed_seen;

  // Send the command once on the shared link, then collect the answers
  // A rail failure ends a waiting command with an error. Answers are
  // collected from the send on, since the dispatcher's pulse comes late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      pending <= '0;
      read_slice <= '0;
      request <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end else begin
      request <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      case (step)
        IDLE: begin
          if (command_valid && command_table != TABLE_ACTION) begin
            step <= SEND;
            read_slice <= command_slice;
            pending <= command_write ? 4'hf : 4'(1) << command_slice;
            request <= 1'b1;
          end
        end

        SEND: begin
          pending <= pending_next;
          if (rail_down) begin
            step <= FINISH;
            pending <= '0;
            done <= 1'b1;
            error <= 1'b1;
          end else if (sent_seen) begin
            step <= WAIT_ANSWER;
          end
        end

        WAIT_ANSWER: begin
          pending <= pending_next;
          if (rail_down) begin
            step <= FINISH;
            pending <= '0;
            done <= 1'b1;
            error <= 1'b1;
          end else if (answered) begin
            step <= FINISH;
            done <= 1'b1;
            rdata <= answer_valid[read_slice] ? answer_data : answer_held;
          end
        end

        default: begin
          if (!command_valid && !done) begin
            step <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = step != IDLE;

endmodule
