// ----------------------------------------------------------------------------
// acs_pair.sv
// Two state-metric recursions whose branch metrics agree under their valid bit
// ----------------------------------------------------------------------------

// Copy a is the unit of the RTL (gd_acs), copy b the unit of the proof's
// copy of the RTL (gm_acs). With MUTANT_22, b is the mutated backward
// recursion of mutant 22, whose control gate no longer opens for the reset.
// Both share every input but the branch metrics, which are equal whenever
// the valid bit is set, as the lanes give them.
//
// Assumption, from the schedule proof: a step that is not the first of its
// window starts from a metric whose valid bit is set.
//
// Assertions: the metric is equal whenever its valid bit is set, which is
// the relation the engine pair proof assumes of its recursions; the stage-1
// words are equal while their valid bit is set. The valid bits are equal,
// except in mutant 22 between a reset taken while the engine is stopped and
// its next run-cycle, when the mutated copy keeps its valid bits from before
// the reset and the RTL has both at 0.

module acs_pair #(
  parameter bit BACKWARD = 1'b0
) (
  input logic         clk,
  input logic         rst,
  input logic         run,
  input logic         valid,
  input logic         first,
  input logic [447:0] bm_a,
  input logic [447:0] bm_b
);

  logic        a_metric_valid, b_metric_valid;
  logic [71:0] a_metric, b_metric;

  gd_acs #(.BACKWARD (BACKWARD)) a (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .first, .bm (bm_a),
    .metric_valid (a_metric_valid), .metric (a_metric)
  );

`ifdef MUTANT_22
  gm_acs #(.BACKWARD (BACKWARD), .RESET_GATE (1'b0)) b (
`else
  gm_acs #(.BACKWARD (BACKWARD)) b (
`endif
    .clk, .rst, .scan_en (1'b0), .run, .valid, .first, .bm (bm_b),
    .metric_valid (b_metric_valid), .metric (b_metric)
  );

  // Set by a reset edge, cleared by the next run edge
  logic after_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_reset <= 1'b1;
    end else if (run) begin
      after_reset <= 1'b0;
    end
  end

  always_comb begin
    assume (!valid || bm_a == bm_b);
    assume (!(run && !rst && valid && !first) || a_metric_valid);

    assert (!a_metric_valid || a_metric == b_metric);
`ifdef MUTANT_22
    assert (after_reset || a.pair_valid_q == b.pair_valid_q);
    assert (!after_reset || (!a.pair_valid_q && !a_metric_valid));
`else
    assert (a.pair_valid_q == b.pair_valid_q);
    assert (a_metric_valid == b_metric_valid);
`endif
  end

  for (genvar u = 0; u < 8; u++) begin : g_unit
    for (genvar i = 0; i < 4; i++) begin : g_pair
      always_comb begin
        assert (!a.pair_valid_q || a.pair_min_q[u][i] == b.pair_min_q[u][i]);
      end
    end
  end

endmodule
