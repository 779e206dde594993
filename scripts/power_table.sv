// Power workload window

`timescale 1ns/1ps

module power_table_tb (
  output bit window
);

  tb_kantele_acl u_bench ();

  string kind = "steady";
  longint cycle_limit;
  bit reset_seen;
  bit slices_seen_on;
  bit closed;
  bit capped;
  longint cycles;
  longint words;
  longint verdicts;

  initial begin
    void'($value$plusargs("power_window=%s", kind));
    void'($value$plusargs("power_cycles=%d", cycle_limit));
    if (kind != "steady" && kind != "off") begin
      $display("BENCH FAIL power window '%s', use steady or off", kind);
      $finish;
    end
  end

  // Cut the window after its first cycle_limit cycles, when one is given
  wire last_cycle = window && cycle_limit > 0 && cycles + 1 >= cycle_limit;

  // Open the window over the bench's measuring window, or over the first off period
  // Only a regulator enable seen after the first core reset counts, since the
  // netlist's flops start from arbitrary values.
  always @(posedge u_bench.core_clk) begin
    if (u_bench.core_rst_n === 1'b0) reset_seen <= 1'b1;
    if (last_cycle) capped <= 1'b1;
    if (kind == "steady") begin
      window <= u_bench.steady_start_ns > 0 && u_bench.steady_end_ns < u_bench.steady_start_ns
                && !capped && !last_cycle;
    end else begin
      if (reset_seen && u_bench.core_rst_n === 1'b1 && u_bench.pwr_slice_en === 1'b1) slices_seen_on <= 1'b1;
      if (u_bench.pwr_slice_en === 1'b1 && window) closed <= 1'b1;
      window <= slices_seen_on && !closed && u_bench.pwr_slice_en === 1'b0 && !capped && !last_cycle;
    end
  end

  // Count the words taken and the verdicts sent inside the window
  always @(posedge u_bench.core_clk) begin
    if (window) begin
      cycles <= cycles + 1;
      if (u_bench.in_tvalid && u_bench.in_tready) words <= words + longint'($countones(u_bench.in_tkeep));
      if (u_bench.out_tvalid) verdicts <= verdicts + 1;
    end
  end

  // Report the counts when the window closes
  always @(negedge window) begin
    $display("POWER RATES cycles %0d words %0d verdicts %0d", cycles, words, verdicts);
  end

endmodule
