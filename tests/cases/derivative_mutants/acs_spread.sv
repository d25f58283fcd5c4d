// ----------------------------------------------------------------------------
// acs_spread.sv
// Spread of a state-metric recursion's metrics, for mutant 12
// ----------------------------------------------------------------------------

// Section 2.5 of the specification derives that a metric vector never
// spreads over more than 127, so A[c] = alpha[c] - alpha[0] never leaves
// -127 to 127 and the alpha store never saturates. The proof takes three
// harnesses on one recursion of the proof's copy (gm_acs, the RTL unless a
// patch changes it) with every input free:
//   - acs_stage1, once for each unit: from start metrics that lie within
//     127 above a base that one of them equals, every stage-1 word of the
//     unit lies within 254 above the base, and one within 127 above it;
//   - acs_stage2: from stage-1 words so placed above a base, every next
//     metric lies within 127 above it;
//   - acs_spread: with the two stages cut and replaced by what the others
//     prove of them, the metrics spread over 127 at most in every state.
// Each stage is proved with its input registers cut, for every value.

// (x - y) mod 512 at most limit
`define ABOVE(x, y, limit) (9'((x) - (y)) <= 9'(limit))

// every metric within 127 above base, and one equal to it
module base_ok (
  input  logic [71:0] metrics,
  input  logic [8:0]  base,
  output logic        ok
);

  always_comb begin
    logic reached;
    ok      = 1'b1;
    reached = 1'b0;
    for (int s = 0; s < 8; s++) begin
      ok      = ok & `ABOVE(metrics[9*s +: 9], base, 127);
      reached = reached | (metrics[9*s +: 9] == base);
    end
    ok = ok & reached;
  end

endmodule

// every pair within 127 of each other
module spread_ok (
  input  logic [71:0] metrics,
  output logic        ok
);

  always_comb begin
    ok = 1'b1;
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 8; t++) begin
        ok = ok & (`ABOVE(metrics[9*s +: 9], metrics[9*t +: 9], 127)
                   || `ABOVE(metrics[9*t +: 9], metrics[9*s +: 9], 127));
      end
    end
  end

endmodule

// stage-1 words within 254 above base, one of each unit within 127
module words_ok (
  input  logic [287:0] words,
  input  logic [8:0]   base,
  output logic         ok
);

  always_comb begin
    ok = 1'b1;
    for (int u = 0; u < 8; u++) begin
      logic near;
      near = 1'b0;
      for (int i = 0; i < 4; i++) begin
        ok   = ok & `ABOVE(words[9*(4*u+i) +: 9], base, 254);
        near = near | `ABOVE(words[9*(4*u+i) +: 9], base, 127);
      end
      ok = ok & near;
    end
  end

endmodule

// ============================================================================
// Stage 1
// ============================================================================

module acs_stage1 #(
  parameter bit BACKWARD = 1'b0,
  parameter int UNIT     = 0
) (
  input logic         clk,
  input logic         rst,
  input logic         run,
  input logic         valid,
  input logic         first,
  input logic [447:0] bm,
  input logic [8:0]   base
);

  logic [71:0]  metric;
  logic [71:0]  start;
  logic [287:0] words;
  logic         start_good;
  logic         words_good;
  logic         near;

  /* verilator lint_off PINCONNECTEMPTY */
  gm_acs #(.BACKWARD (BACKWARD)) u_acs (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .first, .bm, .metric_valid (), .metric
  );
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar s = 0; s < 8; s++) begin : g_start
    assign start[9*s +: 9] = u_acs.start[s];
  end

  for (genvar u = 0; u < 8; u++) begin : g_unit
    for (genvar i = 0; i < 4; i++) begin : g_pair
      assign words[9*(4*u+i) +: 9] = u_acs.pair_min[u][i];
    end
  end

  base_ok u_start (.metrics (start), .base, .ok (start_good));

  // the unit's four words
  always_comb begin
    words_good = 1'b1;
    near       = 1'b0;
    for (int i = 0; i < 4; i++) begin
      words_good = words_good & `ABOVE(words[9*(4*UNIT+i) +: 9], base, 254);
      near       = near | `ABOVE(words[9*(4*UNIT+i) +: 9], base, 127);
    end
  end

  always_comb begin
    assume (start_good);
    assert (words_good && near);
  end

endmodule

// ============================================================================
// Stage 2
// ============================================================================

module acs_stage2 #(
  parameter bit BACKWARD = 1'b0
) (
  input logic         clk,
  input logic         rst,
  input logic         run,
  input logic         valid,
  input logic         first,
  input logic [447:0] bm,
  input logic [8:0]   base
);

  logic [71:0]  metric;
  logic [287:0] words;
  logic         words_good;

  /* verilator lint_off PINCONNECTEMPTY */
  gm_acs #(.BACKWARD (BACKWARD)) u_acs (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .first, .bm, .metric_valid (), .metric
  );
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar u = 0; u < 8; u++) begin : g_unit
    for (genvar i = 0; i < 4; i++) begin : g_pair
      assign words[9*(4*u+i) +: 9] = u_acs.pair_min_q[u][i];
    end
  end

  words_ok u_words (.words, .base, .ok (words_good));

  for (genvar u = 0; u < 8; u++) begin : g_next
    always_comb begin
      assume (words_good);
      assert (`ABOVE(u_acs.next_metric[9*u +: 9], base, 127));
    end
  end

endmodule

// ============================================================================
// Recursion
// ============================================================================

// The stage outputs pair_min and next_metric are cut points, free words
// that meet the stage proofs' conclusions whenever those proofs' premises
// hold. The base is ghost state, loaded on the stage-1 clock from a free
// word that is the least start metric whenever the start metrics spread
// over 127 at most.
module acs_spread #(
  parameter bit BACKWARD = 1'b0
) (
  input logic         clk,
  input logic         rst,
  input logic         run,
  input logic         valid,
  input logic         first,
  input logic [447:0] bm,
  input logic [8:0]   least
);

  logic [71:0]  metric;
  logic [71:0]  start;
  logic [287:0] words;
  logic [287:0] words_q;
  logic [8:0]   base = 9'd0;
  logic         metric_ok;
  logic         start_ok;
  logic         start_good;
  logic         next_good;
  logic         words_next_good;
  logic         words_good;

  /* verilator lint_off PINCONNECTEMPTY */
  gm_acs #(.BACKWARD (BACKWARD)) u_acs (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .first, .bm, .metric_valid (), .metric
  );
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar s = 0; s < 8; s++) begin : g_start
    assign start[9*s +: 9] = u_acs.start[s];
  end

  for (genvar u = 0; u < 8; u++) begin : g_unit
    for (genvar i = 0; i < 4; i++) begin : g_pair
      assign words[9*(4*u+i) +: 9]   = u_acs.pair_min[u][i];
      assign words_q[9*(4*u+i) +: 9] = u_acs.pair_min_q[u][i];
    end
  end

  spread_ok u_metric (.metrics (metric), .ok (metric_ok));
  spread_ok u_start (.metrics (start), .ok (start_ok));
  base_ok u_least (.metrics (start), .base (least), .ok (start_good));
  words_ok u_next (.words, .base (least), .ok (words_next_good));
  words_ok u_words (.words (words_q), .base, .ok (words_good));

  always_ff @(posedge u_acs.pair_clk) begin
    base <= least;
  end

  always_comb begin
    next_good = 1'b1;
    for (int u = 0; u < 8; u++) begin
      next_good = next_good & `ABOVE(u_acs.next_metric[9*u +: 9], base, 127);
    end
  end

  always_comb begin
    assume (!start_ok || start_good);
    assume (!start_good || words_next_good);
    assume (!words_good || next_good);

    assert (metric_ok);
    assert (words_good);
  end

endmodule
