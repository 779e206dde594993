// Action table and verdict register
module acl_action
  import acl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // Head verdict from the reorder buffer
  input  logic          issue_valid,
  input  logic [28:0]   issue_status,
  output logic          hold,

  // Action-table command
  input  logic          tcmd_valid,
  input  logic          tcmd_write,
  input  logic [2:0]    tcmd_table,
  input  logic [8:0]    tcmd_index,
  input  logic [127:0]  tcmd_data,
  output logic          done,
  output logic [127:0]  rdata,

  // BIST port of both banks
  input  logic          top_busy,
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data,
  output logic [127:0]  low_rdata,
  output logic [127:0]  high_rdata,

  // Verdict register
  output logic          idle,
  output logic          out_valid,
  output logic [159:0]  out_data
);

  typedef enum logic [1:0] {
    IDLE,
    SLOT,
    ANSWER,
    FINISH
  } step_t;

  step_t        step;
  logic         pending;
  logic         slot;
  logic         read_bank;
  logic         verdict_valid;
  logic [28:0]  verdict_status;
  logic [127:0] action;
  logic         verdict_clk;
  logic         command_valid;
  logic         command_write;
  logic [2:0]   command_table;
  logic [8:0]   command_index;
  logic [127:0] command_data;
  logic         busy_seen;

  // Copy the command from the north pocket on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= tcmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= tcmd_write;
    command_table <= tcmd_table;
    command_index <= tcmd_index;
    command_data <= tcmd_data;
  end

  logic         low_ce;
  logic         high_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  // Register the busy flag that STATUS[8] reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= top_busy;
    end
  end

  // Take a command once the top's SRAMs are free, holding the head a cycle
  // A command waits from the start of a BIST run, which erases the table
  // when its engines start, until the run has ended.
  assign pending = command_valid & (command_table == TABLE_ACTION) & (step == IDLE) & ~bist_active & ~busy_seen;
  assign hold = pending | bist_active;
  assign slot = step == SLOT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        IDLE: begin
          if (pending) begin
            step <= SLOT;
          end
        end

        SLOT: begin
          step <= ANSWER;
          done <= 1'b1;
        end

        ANSWER: begin
          step <= FINISH;
        end

        default: begin
          if (!command_valid) begin
            step <= IDLE;
          end
        end
      endcase
    end
  end

  // Address the bank of the rule, or of the command in its slot
  always_comb begin
    if (bist_active) begin
      low_ce = bist_ce;
      high_ce = bist_ce;
      ram_we = bist_we;
      ram_addr = bist_addr;
    end else if (slot) begin
      low_ce = ~command_index[8];
      high_ce = command_index[8];
      ram_we = command_write;
      ram_addr = command_index[7:0];
    end else begin
      low_ce = issue_valid & ~issue_status[8];
      high_ce = issue_valid & issue_status[8];
      ram_we = 1'b0;
      ram_addr = issue_status[7:0];
    end
  end

  assign ram_wdata = bist_active ? {128{bist_data}} : command_data;

  sram_256x128 u_low (
    .clk(clk),
    .ce(low_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(low_rdata)
  );

  sram_256x128 u_high (
    .clk(clk),
    .ce(high_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(high_rdata)
  );

  // Carry the status beside the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      verdict_valid <= issue_valid & ~slot & ~bist_active;
      read_bank <= slot ? command_index[8] : issue_status[8];
    end
  end

  always_ff @(posedge clk) begin
    verdict_status <= issue_status;
  end

  assign idle = ~verdict_valid & (step == IDLE);
  assign action = read_bank ? high_rdata : low_rdata;
  assign rdata = action;

  // Register the verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= verdict_valid;
    end
  end

  clk_gate u_verdict_gate (
    .clk(clk),
    .enable(verdict_valid),
    .test_enable(test_enable),
    .gated_clk(verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    out_data <= {3'd0, verdict_status, action};
  end

endmodule
