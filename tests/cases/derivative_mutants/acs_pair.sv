// ----------------------------------------------------------------------------
// acs_pair.sv
// Two state-metric recursions of release 2.0, RTL and mutants 92 and 22
// ----------------------------------------------------------------------------

// Copy a is the RTL's recursion (gd_acs), copy b the proof copy's (gm_acs).
// With MUTANT_92, b is the backward recursion of mutant 92, whose pair valid
// flop is loaded with 1 by the reset; with MUTANT_22, that of mutant 22, whose
// control gate no longer opens for the reset. Both take every input but the
// branch metrics, which agree whenever the valid bit is set.
//
// The schedule proof gives the assumption that a step which is not the first
// of its window starts from a metric whose valid bit is set.
//
// The metric must agree under its valid bit and the stage-1 words under
// theirs. In mutants 92 and 22 the pair valid bits differ from a reset up to
// the next run-cycle, while the RTL holds both valid bits at 0.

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

`ifdef MUTANT_92
  `define VALID_AFTER_RESET
`endif
`ifdef MUTANT_22
  `define VALID_AFTER_RESET
`endif

  logic        a_metric_valid, b_metric_valid;
  logic [71:0] a_metric, b_metric;

  gd_acs #(.BACKWARD (BACKWARD)) a (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .first, .bm (bm_a),
    .metric_valid (a_metric_valid), .metric (a_metric)
  );

`ifdef MUTANT_92
  gm_acs #(.BACKWARD (BACKWARD), .PAIR_VALID_RESET (1'b1)) b (
`elsif MUTANT_22
  gm_acs #(.BACKWARD (BACKWARD), .RESET_GATE (1'b0)) b (
`else
  gm_acs #(.BACKWARD (BACKWARD)) b (
`endif
    .clk, .rst, .scan_en (1'b0), .run, .valid, .first, .bm (bm_b),
    .metric_valid (b_metric_valid), .metric (b_metric)
  );

  // reset edge up to the next run edge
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
`ifdef VALID_AFTER_RESET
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
