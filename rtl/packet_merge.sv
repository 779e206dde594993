// Packet best-result merge
module packet_merge (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       result_element,
  input  logic       result_first,
  input  logic       result_last,
  input  logic [6:0] result_priority,
  input  logic [8:0] result_rule,
  output logic       vrd_valid,
  output logic [6:0] vrd_priority,
  output logic [8:0] vrd_rule
);

  logic [6:0] best_priority;
  logic [8:0] best_rule;
  logic       done;
  logic       better;
  logic       take;

  // Keep the highest priority, ties to the lower rule. The rule is inverted
  // so that one compare ranks both fields.
  assign better = {result_priority, ~result_rule} > {best_priority, ~best_rule};
  assign take = result_first | (result_element & better);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_priority <= '0;
      best_rule <= '0;
      done <= 1'b0;
    end else begin
      if (take) begin
        best_priority <= result_priority;
        best_rule <= result_rule;
      end
      done <= result_last;
    end
  end

  // Register the verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_priority <= '0;
      vrd_rule <= '0;
    end else begin
      vrd_valid <= done;
      vrd_priority <= best_priority;
      vrd_rule <= best_rule;
    end
  end

endmodule
