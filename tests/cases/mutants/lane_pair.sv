// ----------------------------------------------------------------------------
// lane_pair.sv
// Two branch-metric lanes whose level tables may differ while they are idle
// ----------------------------------------------------------------------------

// Copy a is the unit of the RTL (gd_bm_lane), copy b that of the proof's copy
// of the RTL (gm_bm_lane), the same unit unless a patch changes it. Both
// share every input but the level table. The tables differ only while the
// reset is up or the engine is stopped, which is what the register pair proof
// of mutant 30 gives (the sequencer's run implies its busy flag). The samples
// are equal in both engines of the engine pair, which asserts it.
//
// Assertions: the valid bits are equal, and every data register and the
// branch metrics are equal whenever the valid bit of their stage is set. The
// branch metrics under their valid bit are what the engine pair proof assumes
// of its lanes.

module lane_pair (
  input logic         clk,
  input logic         rst,
  input logic         run,
  input logic         valid,
  input logic [17:0]  samples,
  input logic [3:0]   ibits,
  input logic [383:0] levels_a,
  input logic [383:0] levels_b
);

  logic         a_bm_valid, b_bm_valid;
  logic [447:0] a_bm, b_bm;

  gd_bm_lane a (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .samples, .ibits, .levels (levels_a),
    .bm_valid (a_bm_valid), .bm (a_bm)
  );

  gm_bm_lane b (
    .clk, .rst, .scan_en (1'b0), .run, .valid, .samples, .ibits, .levels (levels_b),
    .bm_valid (b_bm_valid), .bm (b_bm)
  );

  always_comb begin
    assume (levels_a == levels_b || rst || !run);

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
