// ----------------------------------------------------------------------------
// engine_pair.sv
// Two engines side by side, for the relational proofs of mutants 22 and 30
// ----------------------------------------------------------------------------

// Copy a is the engine of the RTL (gd_engine), copy b the engine of the
// proof's copy of the RTL (gm_engine): the mutated engine of mutant 22, or
// the RTL's for mutant 30, whose engines differ only in what their lanes
// take from the level table. Both share every input and start from the same
// state.
//
// The branch metrics of the four lanes, the metrics of the four recursions
// and the words of the two LLR units are cut points: the proof script drives
// them with free words, assumed equal in both copies under their valid bits,
// which the lane, recursion and LLR pair proofs show of those units given
// what this proof asserts of their inputs. So their data paths take no part
// in this proof, and the level table reaches it only through the lanes.
//
// The assertions are the relation between the copies: control registers and
// every word that the engine passes on are equal, and each data register is
// equal whenever the valid bit of its stage is set; the LLR word at the
// engine's output only with its valid bit. Together they form an inductive
// invariant, so they hold in every reachable pair of states. The other
// assumptions are the engine's schedule (a recursion step that is not the
// first of its window starts from a metric whose valid bit is set), which
// the schedule proof shows, and equal read words of the two copies' macros,
// which the assertions on the macro pins justify: both macros take the same
// requests and the same write words, so they hold the same contents.

module engine_pair (
  input logic         clk,
  input logic         rst,
  input logic         run,
  input logic [5:0]   cyc,
  input logic         fwd_valid,
  input logic [17:0]  fwd_samples,
  input logic [3:0]   fwd_ibits,
  input logic [6:0]   fwd_tag,
  input logic [383:0] levels,
  input logic [2:0]   llr_shift
);

  logic        a_llr_valid, b_llr_valid;
  logic        a_llr_window, b_llr_window;
  logic [4:0]  a_llr_step, b_llr_step;
  logic [14:0] a_llr_value, b_llr_value;
  logic [6:0]  a_llr_tag, b_llr_tag;

  gd_engine #(.ENGINE (1), .TAG_W (7)) a (
    .clk, .rst, .scan_en (1'b0), .run, .cyc, .fwd_valid, .fwd_samples, .fwd_ibits, .fwd_tag,
    .levels, .llr_shift,
    .llr_valid (a_llr_valid), .llr_window (a_llr_window), .llr_step (a_llr_step),
    .llr_value (a_llr_value), .llr_tag (a_llr_tag)
  );

  gm_engine #(.ENGINE (1), .TAG_W (7)) b (
    .clk, .rst, .scan_en (1'b0), .run, .cyc, .fwd_valid, .fwd_samples, .fwd_ibits, .fwd_tag,
    .levels, .llr_shift,
    .llr_valid (b_llr_valid), .llr_window (b_llr_window), .llr_step (b_llr_step),
    .llr_value (b_llr_value), .llr_tag (b_llr_tag)
  );

  // --------------------------------------------------------------------------
  // Ghost state
  // --------------------------------------------------------------------------

  // Set by a reset edge and cleared by the next run edge: in between, the
  // valid flops of b's backward recursion may still hold their values from
  // before the reset (mutant 22).
  logic after_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_reset <= 1'b1;
    end else if (run) begin
      after_reset <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Assumptions
  // --------------------------------------------------------------------------

  always_comb begin
    // The schedule, from the schedule proof on the whole design
    assume (!(run && !rst && a.forward_bm_valid && !a.forward_first_q) || a.u_forward_acs.metric_valid);
    assume (!(run && !rst && a.backward_bm_valid && !a.backward_first_q) || a.u_backward_acs.metric_valid);

    // The lanes' branch metrics are cut points of the proof: free words,
    // equal in both copies under their valid bit, as the lane pair proof
    // shows for lanes with equal samples.
    assume (!a.u_forward_bm.bm_valid || a.u_forward_bm.bm == b.u_forward_bm.bm);
    assume (!a.u_backward_bm.bm_valid || a.u_backward_bm.bm == b.u_backward_bm.bm);

    // The recursions' metrics and the LLR units' words are cut points too,
    // equal under their valid bits as the recursion and LLR pair proofs
    // show.
    assume (!a.u_forward_acs.metric_valid || a.u_forward_acs.metric == b.u_forward_acs.metric);
    assume (!a.u_backward_acs.metric_valid || a.u_backward_acs.metric == b.u_backward_acs.metric);
    assume (!a.u_llr.llr_valid || a.u_llr.llr == b.u_llr.llr);

    // The macros of both copies see the same requests (asserted below), so
    // they give the same read words.
    assume (a.u_alpha_store.g_macro[0].u_sram.rd_word == b.u_alpha_store.g_macro[0].u_sram.rd_word);
    assume (a.u_alpha_store.g_macro[1].u_sram.rd_word == b.u_alpha_store.g_macro[1].u_sram.rd_word);
  end

  // --------------------------------------------------------------------------
  // Relation
  // --------------------------------------------------------------------------

`define SAME(path)        assert (a.path == b.path);
`define SAME_IF(c, path)  assert (!(a.c) || a.path == b.path);

  always_comb begin
    // Ports: the word only with its valid bit
    assert (a_llr_valid == b_llr_valid);
    assert (a_llr_window == b_llr_window);
    assert (a_llr_step == b_llr_step);
    assert (a_llr_tag == b_llr_tag);
    assert (!a_llr_valid || a_llr_value == b_llr_value);

    // Period control and the input and delay registers
    `SAME(slot_q)
    `SAME(shift_q)
    `SAME(forward_q)
    `SAME(forward_first_q)
    `SAME(backward_first_q)
    `SAME(llr_window)
    `SAME(llr_step)
    `SAME(samples_q)
    `SAME(ibits_q)
    `SAME(tag_q)
    `SAME(backward_tag_q)
    `SAME(llr_tag)
    `SAME(delay_valid_q)
    `SAME(g_delay[1].stage_q)
    `SAME(g_delay[2].stage_q)
    `SAME(g_delay[3].stage_q)
    `SAME(g_delay[4].stage_q)
    `SAME(backward_q)
    `SAME(reversed_valid_q)

    // Reversal buffer: samples only
    `SAME(u_reversal.reversed_q)
    `SAME(u_reversal.rdata)

    // Branch-metric lanes
    `SAME(u_forward_bm.distance_valid_q)
    `SAME(u_forward_bm.square_valid_q)
    `SAME(u_forward_bm.bm_valid)
    `SAME(u_backward_bm.distance_valid_q)
    `SAME(u_backward_bm.square_valid_q)
    `SAME(u_backward_bm.bm_valid)

    // Valid bits of the forward recursion, which writes the alpha store,
    // and of the LLR unit
    `SAME(u_forward_acs.pair_valid_q)
    `SAME(u_forward_acs.metric_valid)
    `SAME(u_llr.pair_valid_q)
    `SAME(u_llr.difference_valid_q)
    `SAME(u_llr.llr_valid)

    // What the LLR pair proof assumes of the LLR unit's inputs: the
    // backward metric is equal on every step the unit takes, and the stored
    // alpha word always
    assert (!(run && !rst && a.backward_bm_valid) || a.u_llr.beta == b.u_llr.beta);
    `SAME(rel_alpha)

    // Alpha store: requests, and the write word with its write bit
    `SAME(u_alpha_store.bank_q)
    `SAME(u_alpha_store.reading_q)
    `SAME(u_alpha_store.read_bank_q)
    `SAME(u_alpha_store.g_macro[0].u_sram.ce_q)
    `SAME(u_alpha_store.g_macro[0].u_sram.we_q)
    `SAME(u_alpha_store.g_macro[0].u_sram.read_q)
    `SAME(u_alpha_store.g_macro[0].u_sram.addr_q)
    `SAME_IF(u_alpha_store.g_macro[0].u_sram.we_q, u_alpha_store.g_macro[0].u_sram.wdata_q)
    `SAME(u_alpha_store.g_macro[0].u_sram.rdata)
    `SAME(u_alpha_store.g_macro[1].u_sram.ce_q)
    `SAME(u_alpha_store.g_macro[1].u_sram.we_q)
    `SAME(u_alpha_store.g_macro[1].u_sram.read_q)
    `SAME(u_alpha_store.g_macro[1].u_sram.addr_q)
    `SAME_IF(u_alpha_store.g_macro[1].u_sram.we_q, u_alpha_store.g_macro[1].u_sram.wdata_q)
    `SAME(u_alpha_store.g_macro[1].u_sram.rdata)
  end

  for (genvar i = 0; i < 64; i++) begin : g_entry
    always_comb begin
      `SAME(u_reversal.g_entry[i].entry_q)
    end
  end

endmodule
