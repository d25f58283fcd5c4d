// ----------------------------------------------------------------------------
// llr_pair.sv
// Two LLR units whose backward metrics agree on the steps they take
// ----------------------------------------------------------------------------

// Copy a is the unit of the RTL (gd_llr_unit), copy b that of the proof's
// copy of the RTL (gm_llr_unit), the same unit unless a patch changes it.
// Both share every input but the backward metric, which is equal whenever the
// unit takes a step (run, valid and no reset). The engine pair proof shows
// this of the engines' LLR inputs.
//
// Assertions: the valid bits are equal, and every data register and the LLR
// word are equal whenever the valid bit of their stage is set. The LLR word
// under its valid bit is what the engine pair proof assumes of its LLR units.

module llr_pair (
  input logic        clk,
  input logic        rst,
  input logic        run,
  input logic        valid,
  input logic [55:0] rel_alpha,
  input logic [71:0] beta_a,
  input logic [71:0] beta_b,
  input logic [2:0]  shift
);

  logic        a_llr_valid, b_llr_valid;
  logic [14:0] a_llr, b_llr;

  gd_llr_unit a (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .rel_alpha, .beta (beta_a), .shift,
    .llr_valid (a_llr_valid), .llr (a_llr)
  );

  gm_llr_unit b (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .rel_alpha, .beta (beta_b), .shift,
    .llr_valid (b_llr_valid), .llr (b_llr)
  );

  always_comb begin
    assume (!(run && !rst && valid) || beta_a == beta_b);

    assert (a_llr_valid == b_llr_valid);
    assert (!a_llr_valid || a_llr == b_llr);
    assert (a.pair_valid_q == b.pair_valid_q);
    assert (a.difference_valid_q == b.difference_valid_q);
  end

  for (genvar i = 0; i < 8; i++) begin : g_pair
    always_comb begin
      assert (!a.pair_valid_q || a.pair_min_q[i] == b.pair_min_q[i]);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_difference
    always_comb begin
      assert (!a.difference_valid_q || a.cost_difference_q[k] == b.cost_difference_q[k]);
    end
  end

endmodule
