// ----------------------------------------------------------------------------
// schedule.sv
// Schedule property of the engines, for the relational proofs of mutants
// ----------------------------------------------------------------------------

// The sequencer drives one engine, both taken from the proof's copy of the
// RTL (gm_ names), which is the RTL unless a patch changes it. The inputs of
// the block's other units are left free (stall, enable, the table and block
// flags, the samples and the reset), which every engine of the block sees
// alike. The engine's index only names its instance.
//
// Property: whenever a recursion takes a step that is not the first of its
// window, the metric it starts from was made by a step of the same window, so
// its valid bit is set. The pair proofs assume this.

module schedule #(
  parameter int NUM_ENGINES = 2
) (
  input logic         clk,
  input logic         rst,
  input logic         stall,
  input logic         enable,
  input logic         table_quiet,
  input logic [1:0]   block_ready,
  input logic [17:0]  fwd_samples,
  input logic [3:0]   fwd_ibits,
  input logic [383:0] levels,
  input logic [2:0]   llr_shift
);

  logic       run;
  logic [5:0] cyc;
  logic       cur_valid;
  logic       cur_half;
  logic [2:0] cur_pass;
  logic [2:0] cur_k;

  /* verilator lint_off PINCONNECTEMPTY */
  gm_sequencer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_sequencer (
    .clk, .rst, .scan_en (1'b0), .stall, .enable, .table_quiet, .block_ready,
    .running (), .run, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k,
    .nxt_valid (), .nxt_half (), .nxt_pass (), .nxt_k (), .half_release (), .busy ()
  );

  gm_engine #(
    .ENGINE (1),
    .TAG_W  (7)
  ) u_engine (
    .clk, .rst, .scan_en (1'b0), .run, .cyc, .fwd_valid (cur_valid), .fwd_samples, .fwd_ibits,
    .fwd_tag ({cur_half, cur_pass, cur_k}), .levels, .llr_shift,
    .llr_valid (), .llr_window (), .llr_step (), .llr_value (), .llr_tag ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    assert (!(run && !rst && u_engine.forward_bm_valid && !u_engine.forward_first_q)
            || u_engine.u_forward_acs.metric_valid);
    assert (!(run && !rst && u_engine.backward_bm_valid && !u_engine.backward_first_q)
            || u_engine.u_backward_acs.metric_valid);
  end

endmodule
