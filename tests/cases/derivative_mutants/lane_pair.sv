// ----------------------------------------------------------------------------
// lane_pair.sv
// Two branch-metric lanes whose samples agree on the steps they take
// ----------------------------------------------------------------------------

// Copy a is the RTL's lane (gd_bm_lane), copy b the proof copy's
// (gm_bm_lane). Both take the same level table. Samples and interfering bits
// are equal on every step a lane takes (run, valid and no reset), which the
// engine pair proofs assert of both lanes. Mutant 109 needs no more: after a
// reset its reversal buffer may hand the backward lane another word, while
// the lane's valid bit is clear.
//
// The valid bits must be equal, and every data register and the branch
// metrics equal whenever the valid bit of their stage is set. The branch
// metrics under their valid bit are what the engine pair proofs assume.

module lane_pair (
  input logic         clk,
  input logic         rst,
  input logic         run,
  input logic         valid,
  input logic [17:0]  samples_a,
  input logic [17:0]  samples_b,
  input logic [3:0]   ibits_a,
  input logic [3:0]   ibits_b,
  input logic [383:0] levels
);

  logic         a_bm_valid, b_bm_valid;
  logic [447:0] a_bm, b_bm;

  gd_bm_lane a (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .samples (samples_a), .ibits (ibits_a), .levels,
    .bm_valid (a_bm_valid), .bm (a_bm)
  );

  gm_bm_lane b (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .samples (samples_b), .ibits (ibits_b), .levels,
    .bm_valid (b_bm_valid), .bm (b_bm)
  );

  always_comb begin
    assume (!(run && !rst && valid) || (samples_a == samples_b && ibits_a == ibits_b));

    assert (a_bm_valid == b_bm_valid);
    assert (!a_bm_valid || a_bm == b_bm);

    assert (a.distance_valid_q == b.distance_valid_q);
    assert (a.square_valid_q == b.square_valid_q);
  end

  for (genvar i = 0; i < 16; i++) begin : g_outer
    always_comb begin
      assert (!a.distance_valid_q || a.distance_upper_q[i] == b.distance_upper_q[i]);
      assert (!a.distance_valid_q || a.distance_lower_q[i] == b.distance_lower_q[i]);
      assert (!a.square_valid_q || a.square_upper_q[i] == b.square_upper_q[i]);
      assert (!a.square_valid_q || a.square_lower_q[i] == b.square_lower_q[i]);
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_own
    always_comb begin
      assert (!a.distance_valid_q || a.distance_own_q[i] == b.distance_own_q[i]);
      assert (!a.square_valid_q || a.square_own_q[i] == b.square_own_q[i]);
    end
  end

endmodule
