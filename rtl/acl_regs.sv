// Core registers and table commands
module acl_regs #(
  parameter int PREFIX_ENTRIES = acl_pkg::PREFIX_ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,
  output logic         power_on_req,
  output logic         power_off_req,
  input  logic         power_off_done,
  input  logic [2:0]   power_state,
  input  logic         rail_failed,
  input  logic [3:0]   slices_ready,
  input  logic         top_busy,
  input  logic         enable_clear,
  output logic         classify_enable,
  input  logic         error_stray,
  input  logic         error_format,
  output logic         tcmd_valid,
  output logic         tcmd_write,
  output logic [2:0]   tcmd_table,
  output logic [1:0]   tcmd_slice,
  output logic [8:0]   tcmd_index,
  output logic [127:0] tcmd_data,
  output logic [63:0]  tcmd_words,
  input  logic         tcmd_done,
  input  logic         tcmd_error,
  input  logic [127:0] tcmd_rdata
);

  import acl_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_POWER,
    WAIT_TABLE
  } step_t;

  step_t       step;
  logic        select_id;
  logic        select_control;
  logic        select_power;
  logic        select_status;
  logic        select_errors;
  logic        select_data;
  logic        select_table;
  logic        reject;
  logic        power_request;
  logic [1:0]  errors;
  logic        table_failed;
  logic [31:0] data [4];
  logic [31:0] status;
  logic [31:0] read_mux;
  logic        table_code_bad;
  logic        index_bad;
  logic        slice_table;
  logic        slices_usable;
  logic [127:0] entry_mask;
  logic [3:0]   ready_seen;
  logic         busy_seen;
  logic         stray_seen;
  logic         format_seen;
  logic         done_seen;
  logic         error_seen;
  logic [127:0] rdata_seen;

  // Register the inputs that come from the bands
  // A table answer is taken a cycle late with its data, and the error
  // pulses and the slices' ready likewise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      busy_seen <= 1'b0;
      stray_seen <= 1'b0;
      format_seen <= 1'b0;
      done_seen <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      ready_seen <= slices_ready;
      busy_seen <= top_busy;
      stray_seen <= error_stray;
      format_seen <= error_format;
      done_seen <= tcmd_done;
      error_seen <= tcmd_error;
    end
  end

  always_ff @(posedge clk) begin
    rdata_seen <= tcmd_rdata;
  end

  // Decode the address and check a table command a cycle ahead
  // The port holds address and data steady for the whole request.
  assign table_code_bad = reg_wdata[18:16] > TABLE_ACTION;
  assign slice_table = reg_wdata[18:16] != TABLE_ACTION;
  assign slices_usable = power_state == POWER_ON && ready_seen == 4'hf && !busy_seen;

  always_comb begin
    if (reg_wdata[18:16] == TABLE_PREFIX) begin
      index_bad = reg_wdata[8:0] >= 9'(PREFIX_ENTRIES);
    end else if (reg_wdata[18:16] == TABLE_ACTION) begin
      index_bad = 1'b0;
    end else begin
      index_bad = reg_wdata[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_id <= 1'b0;
      select_control <= 1'b0;
      select_power <= 1'b0;
      select_status <= 1'b0;
      select_errors <= 1'b0;
      select_data <= 1'b0;
      select_table <= 1'b0;
      reject <= 1'b0;
    end else begin
      select_id <= reg_addr == ADDR_ID;
      select_control <= reg_addr == ADDR_CONTROL;
      select_power <= reg_addr == ADDR_POWER;
      select_status <= reg_addr == ADDR_STATUS;
      select_errors <= reg_addr == ADDR_ERRORS;
      select_data <= reg_addr[15:2] == ADDR_DATA0[15:2];
      select_table <= reg_addr == ADDR_TABLE;
      reject <= table_code_bad || index_bad || (slice_table && !slices_usable);
    end
  end

  // Select the read word
  assign status = {22'd0, table_failed, busy_seen, rail_failed, ready_seen, power_state};

  always_comb begin
    read_mux = {32{select_id}} & ID_VALUE;
    read_mux |= {31'd0, select_control & classify_enable};
    read_mux |= {31'd0, select_power & power_request};
    read_mux |= {32{select_status}} & status;
    read_mux |= {30'd0, {2{select_errors}} & errors};
    read_mux |= {32{select_data}} & data[reg_addr[1:0]];
  end

  // Sequence each access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      reg_done <= 1'b0;
      reg_rdata <= '0;
      power_on_req <= 1'b0;
      power_off_req <= 1'b0;
      power_request <= 1'b0;
      tcmd_valid <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      power_on_req <= 1'b0;
      power_off_req <= 1'b0;

      case (step)
        IDLE: begin
          if (reg_req && !reg_done) begin
            step <= EXECUTE;
          end
        end

        EXECUTE: begin
          reg_rdata <= reg_write ? 32'd0 : read_mux;
          step <= IDLE;
          reg_done <= 1'b1;
          if (reg_write && select_power) begin
            power_request <= reg_wdata[0];
            power_on_req <= reg_wdata[0];
            power_off_req <= !reg_wdata[0];
            if (!reg_wdata[0]) begin
              step <= WAIT_POWER;
              reg_done <= 1'b0;
            end
          end
          if (reg_write && select_table && !reject) begin
            tcmd_valid <= 1'b1;
            step <= WAIT_TABLE;
            reg_done <= 1'b0;
          end
        end

        WAIT_POWER: begin
          if (power_off_done) begin
            step <= IDLE;
            reg_done <= 1'b1;
          end
        end

        default: begin
          if (done_seen) begin
            tcmd_valid <= 1'b0;
            step <= IDLE;
            reg_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Keep CONTROL.enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classify_enable <= 1'b0;
    end else if (enable_clear) begin
      classify_enable <= 1'b0;
    end else if (step == EXECUTE && reg_write && select_control) begin
      classify_enable <= reg_wdata[0];
    end
  end

  // Set and clear the error bits, a new error winning over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      if (step == EXECUTE && reg_write && select_errors) begin
        errors <= errors & ~reg_wdata[1:0] | {format_seen, stray_seen};
      end else begin
        errors <= errors | {format_seen, stray_seen};
      end
    end
  end

  // Record the outcome of each table command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_failed <= 1'b0;
    end else if (step == EXECUTE && reg_write && select_table && reject) begin
      table_failed <= 1'b1;
    end else if (step == WAIT_TABLE && done_seen) begin
      table_failed <= error_seen;
    end
  end

  // Stage and load the DATA words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        data[i] <= '0;
      end
    end else if (step == EXECUTE && reg_write && select_data) begin
      data[reg_addr[1:0]] <= reg_wdata;
    end else if (step == WAIT_TABLE && done_seen && !error_seen && !tcmd_write) begin
      for (int i = 0; i < 4; i++) begin
        data[i] <= rdata_seen[32*i +: 32];
      end
    end
  end

  // Send the held command and the staged entry, cut to the table's width
  assign tcmd_write = reg_wdata[31];
  assign tcmd_table = reg_wdata[18:16];
  assign tcmd_slice = reg_wdata[13:12];
  assign tcmd_index = reg_wdata[8:0];

  always_comb begin
    case (tcmd_table)
      TABLE_PREFIX: entry_mask = {69'd0, {59{1'b1}}};
      TABLE_COMBINATION: entry_mask = {64'd0, {64{1'b1}}};
      TABLE_ACTION: entry_mask = '1;
      default: entry_mask = {96'd0, {32{1'b1}}};
    endcase
  end

  assign tcmd_data = {data[3], data[2], data[1], data[0]} & entry_mask;

  // Send the slice tables' words unmasked too, for the beat link to cut
  // after its own register
  assign tcmd_words = {data[1], data[0]};

endmodule
