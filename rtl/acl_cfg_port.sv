// Register port crossing
module acl_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_reset_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  logic        port_req;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        request;
  logic        ack_q;
  logic        ack_seen;
  logic        idle_seen;
  logic        complete;

  logic        request_seen;
  logic [1:0]  settle;
  logic        busy;
  logic        acknowledge;
  logic        idle;
  logic [31:0] read_word;

  // Register the port inputs
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      port_req <= 1'b0;
      port_write <= 1'b0;
      port_addr <= '0;
      port_wdata <= '0;
    end else begin
      port_req <= cfg_req;
      port_write <= cfg_write;
      port_addr <= cfg_addr;
      port_wdata <= cfg_wdata;
    end
  end

  // Bring the core acknowledge and idle flag over
  // Both read as busy through a cfg reset, so no request starts before the
  // core has shown that it finished the one the reset withdrew. A core reset
  // clears them at their source.
  sync_2ff #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d({acknowledge, idle}),
    .q({ack_seen, idle_seen})
  );

  // Run the cfg half of the handshake
  // The core reset asserts at any time, so ack_q alone samples it and the
  // request follows from ack_q. The read word is taken at every completion
  // whether the reset stops it or not, since the core holds the word while
  // its acknowledge is high. A request that the reset stops stays up and is
  // carried out again.
  assign complete = request && ack_seen && !ack_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      ack_q <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (port_req && !request && !ack_q && idle_seen && !ack_seen) begin
        request <= 1'b1;
      end

      if (ack_q) begin
        request <= 1'b0;
      end

      if (complete) begin
        cfg_rdata <= read_word;
      end

      if (complete && core_reset_cfg_n) begin
        ack_q <= 1'b1;
      end else if (ack_q && !port_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Drop the acknowledge as soon as the reset asserts
  assign cfg_ack = ack_q & cfg_rst_n;

  // Bring the request over
  sync_2ff u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  // Run the core half of the handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      if (!busy && !acknowledge && request_seen) begin
        busy <= 1'b1;
        reg_write <= port_write;
        reg_addr <= port_addr;
        reg_wdata <= port_wdata;
      end

      if (busy && reg_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end

      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Keep the read word through a core reset
  // An acknowledge already on its way to the cfg side can still take it
  // there, so the word must not change under it.
  always_ff @(posedge core_clk) begin
    if (busy && reg_done) begin
      read_word <= reg_rdata;
    end
  end

  // Report idle only once the request synchronizer is out of reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= '0;
      idle <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      idle <= settle[1] && !request_seen && !busy;
    end
  end

  assign reg_req = busy;

endmodule
