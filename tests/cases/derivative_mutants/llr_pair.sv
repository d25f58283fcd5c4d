// ----------------------------------------------------------------------------
// llr_pair.sv
// Two LLR units whose inputs agree on the steps they take
// ----------------------------------------------------------------------------

// Copy a is the RTL's unit (gd_llr_unit), copy b the proof copy's
// (gm_llr_unit). Both take the same shift. The backward metric and the
// stored alpha word are equal on every step the unit takes (run, valid and
// no reset), which the engine pair proofs assert. Mutant 16 needs the alpha
// word to be free outside these steps.
//
// The valid bits must be equal, and every data register and the LLR word
// equal whenever the valid bit of their stage is set. The LLR word under its
// valid bit is what the engine pair proofs assume.

module llr_pair (
  input logic        clk,
  input logic        rst,
  input logic        run,
  input logic        valid,
  input logic [55:0] rel_alpha_a,
  input logic [55:0] rel_alpha_b,
  input logic [71:0] beta_a,
  input logic [71:0] beta_b,
  input logic [2:0]  shift
);

  logic        a_llr_valid, b_llr_valid;
  logic [14:0] a_llr, b_llr;

  gd_llr_unit a (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .rel_alpha (rel_alpha_a), .beta (beta_a), .shift,
    .llr_valid (a_llr_valid), .llr (a_llr)
  );

  gm_llr_unit b (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .rel_alpha (rel_alpha_b), .beta (beta_b), .shift,
    .llr_valid (b_llr_valid), .llr (b_llr)
  );

  always_comb begin
    assume (!(run && !rst && valid) || (beta_a == beta_b && rel_alpha_a == rel_alpha_b));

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
