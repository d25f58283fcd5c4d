// ----------------------------------------------------------------------------
// engine_pair.sv
// Schedule and pair harnesses of the release 2.0 engine
// ----------------------------------------------------------------------------

// ============================================================================
// Ghost state of mutants 109 and 16
// ============================================================================

// Both harnesses below compute these from the RTL engine's own signals, so
// the schedule proof and the pair proofs speak of the same flags. Like every
// register of the proofs, they start at 0.

// Entry 52 of the reversal buffer: set by a run-cycle that visits the entry
// without the write bit, where mutant 109 writes it and the RTL does not;
// cleared by a visit with the write bit and by a reset, which loads every
// entry in both.
module entry_ghost (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic [5:0] address,
  input  logic       write,
  output logic       stale
);

  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b0;
    end else if (run && address == 6'd52) begin
      stale <= !write;
    end
  end

endmodule

// Alpha store. full is set at the end of an alpha period whose 64 slots
// came in order, each with the write bit, so that every address of the
// bank was written. The other outputs predict the requests of mutant 16,
// whose store writes on every run-cycle and reads in every period after the
// first slot 63: its request flops per macro, and a flag per macro that is
// set while its read register holds a word that the RTL did not read.
module alpha_ghost (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic [5:0] slot,
  input  logic       write,
  input  logic       bank,
  input  logic [1:0] a_read_q,
  output logic       full,
  output logic       b_reading_q,
  output logic [1:0] b_ce_q,
  output logic [1:0] b_we_q,
  output logic [1:0] b_read_q,
  output logic [1:0] extra
);

  logic [5:0] last_slot;
  logic       open_ok;
  logic       in_order;

  assign in_order = (slot == 6'd0) || (open_ok && slot == 6'(last_slot + 6'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      full        <= 1'b0;
      open_ok     <= 1'b0;
      b_reading_q <= 1'b0;
      b_ce_q      <= 2'b00;
      b_we_q      <= 2'b00;
      b_read_q    <= 2'b00;
    end else if (run) begin
      last_slot <= slot;
      open_ok   <= in_order && write;
      if (slot == 6'd63) begin
        full        <= in_order && write;
        b_reading_q <= 1'b1;
      end
      for (int m = 0; m < 2; m++) begin
        b_ce_q[m]   <= (bank == 1'(m)) || b_reading_q;
        b_we_q[m]   <= (bank == 1'(m));
        b_read_q[m] <= b_ce_q[m] && !b_we_q[m];
      end
    end
  end

  // The read registers load on run and their read flop, with no reset.
  always_ff @(posedge clk) begin
    if (run) begin
      for (int m = 0; m < 2; m++) begin
        if (a_read_q[m]) begin
          extra[m] <= 1'b0;
        end else if (b_read_q[m]) begin
          extra[m] <= 1'b1;
        end
      end
    end
  end

endmodule

// ============================================================================
// Schedule of one engine under the sequencer
// ============================================================================

// The sequencer drives one engine of the RTL (gm_ names, with no patch), as
// in the three-engine top; every engine there sees the same run, cyc and
// current period. The inputs that come from the block's other units are
// free: stall, enable, table and block flags, samples, table, shift and
// reset.
//
// Properties, each assumed by a pair proof:
//   - a recursion step that is not the first of its window starts from a
//     metric whose valid bit is set;
//   - the reversal buffer never reads entry 52 while it is stale;
//   - the alpha store reads only after a full period, and the LLR unit
//     never takes a step on a read register that mutant 16 alone loaded.

module schedule #(
  parameter int NUM_ENGINES = 3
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

  gm_engine u_engine (
    .clk, .rst, .scan_en (1'b0), .scan_in (4'd0), .scan_out (), .run, .cyc, .fwd_valid (cur_valid),
    .fwd_samples, .fwd_ibits, .fwd_tag ({cur_half, cur_pass, cur_k}), .levels, .llr_shift,
    .llr_valid (), .llr_window (), .llr_step (), .llr_value (), .llr_tag ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Recursion windows
  // --------------------------------------------------------------------------

  always_comb begin
    assert (!(run && !rst && u_engine.forward_bm_valid && !u_engine.forward_first_q)
            || u_engine.u_forward_acs.metric_valid);
    assert (!(run && !rst && u_engine.backward_bm_valid && !u_engine.backward_first_q)
            || u_engine.u_backward_acs.metric_valid);
  end

  // --------------------------------------------------------------------------
  // Reversal buffer entry 52
  // --------------------------------------------------------------------------

  logic entry_stale;

  entry_ghost u_entry (
    .clk, .rst, .run, .address (u_engine.u_reversal.address), .write (u_engine.u_reversal.write),
    .stale (entry_stale)
  );

  always_comb begin
    assert (!(run && !rst && u_engine.u_reversal.read && u_engine.u_reversal.address == 6'd52
              && entry_stale));
  end

  // --------------------------------------------------------------------------
  // Alpha store
  // --------------------------------------------------------------------------

  logic       alpha_full;
  logic [1:0] alpha_extra;

  /* verilator lint_off PINCONNECTEMPTY */
  alpha_ghost u_alpha (
    .clk, .rst, .run, .slot (u_engine.u_alpha_store.slot), .write (u_engine.u_alpha_store.write),
    .bank (u_engine.u_alpha_store.bank_q),
    .a_read_q ({u_engine.u_alpha_store.g_macro[1].u_sram.read_q, u_engine.u_alpha_store.g_macro[0].u_sram.read_q}),
    .full (alpha_full), .b_reading_q (), .b_ce_q (), .b_we_q (), .b_read_q (), .extra (alpha_extra)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic llr_step_taken;

  assign llr_step_taken = run && !rst && u_engine.backward_bm_valid;

  always_comb begin
    assert (!u_engine.u_alpha_store.reading_q || alpha_full);
    assert (!(llr_step_taken && alpha_extra[u_engine.u_alpha_store.read_bank_q[2]]));
  end

endmodule

// ============================================================================
// Two engines side by side
// ============================================================================

// Copy a is the RTL's engine (gd_engine), copy b the proof copy's (gm_engine):
// the RTL under other names, or a mutant of the patch (with MUTANT_22, the
// engine as the top builds engine 1). Both share every input and start from
// the same state.
//
// The lanes' branch metrics, the recursions' metrics and the LLR units' words
// are cut points, free words that agree under their valid bits, as the lane,
// recursion and LLR pair proofs show. Their data paths take no part here.
// The schedule proof gives the other assumptions, on the RTL copy's signals
// and the ghost flags. The macros give free read words, which agree where
// both copies read what they wrote alike (MUTANT_16 narrows this to the
// reads of the RTL copy).
//
// The assertions are the relation between the copies and together form an
// inductive invariant: control registers and every word the engine passes on
// are equal, each data register whenever the valid bit of its stage is set,
// and the LLR word at the port only with its valid bit. MUTANT_109 lets
// entry 52 differ while it is stale, and the read register while the
// backward lane's valid bit is clear. MUTANT_16 lets the alpha store's
// requests and read registers differ as its ghost predicts.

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
  logic [3:0]  a_scan_out, b_scan_out;

  gd_engine a (
    .clk, .rst, .scan_en (1'b0), .scan_in (4'd0), .scan_out (a_scan_out), .run, .cyc, .fwd_valid,
    .fwd_samples, .fwd_ibits, .fwd_tag, .levels, .llr_shift,
    .llr_valid (a_llr_valid), .llr_window (a_llr_window), .llr_step (a_llr_step),
    .llr_value (a_llr_value), .llr_tag (a_llr_tag)
  );

`ifdef MUTANT_22
  gm_engine #(.BACKWARD_RESET_GATE (1'b0)) b (
`else
  gm_engine b (
`endif
    .clk, .rst, .scan_en (1'b0), .scan_in (4'd0), .scan_out (b_scan_out), .run, .cyc, .fwd_valid,
    .fwd_samples, .fwd_ibits, .fwd_tag, .levels, .llr_shift,
    .llr_valid (b_llr_valid), .llr_window (b_llr_window), .llr_step (b_llr_step),
    .llr_value (b_llr_value), .llr_tag (b_llr_tag)
  );

  // --------------------------------------------------------------------------
  // Ghost state, from the RTL copy
  // --------------------------------------------------------------------------

  logic       entry_stale;
  logic       alpha_full;
  logic       b_reading_q;
  logic [1:0] b_ce_q;
  logic [1:0] b_we_q;
  logic [1:0] b_read_q;
  logic [1:0] alpha_extra;
  logic [1:0] a_read_q;

  assign a_read_q = {a.u_alpha_store.g_macro[1].u_sram.read_q, a.u_alpha_store.g_macro[0].u_sram.read_q};

  entry_ghost u_entry (
    .clk, .rst, .run, .address (a.u_reversal.address), .write (a.u_reversal.write), .stale (entry_stale)
  );

  alpha_ghost u_alpha (
    .clk, .rst, .run, .slot (a.u_alpha_store.slot), .write (a.u_alpha_store.write),
    .bank (a.u_alpha_store.bank_q), .a_read_q, .full (alpha_full), .b_reading_q, .b_ce_q, .b_we_q,
    .b_read_q, .extra (alpha_extra)
  );

  // --------------------------------------------------------------------------
  // Assumptions
  // --------------------------------------------------------------------------

  logic llr_step_taken;

  assign llr_step_taken = run && !rst && a.backward_bm_valid;

  always_comb begin
    // schedule proof
    assume (!(run && !rst && a.forward_bm_valid && !a.forward_first_q) || a.u_forward_acs.metric_valid);
    assume (!(run && !rst && a.backward_bm_valid && !a.backward_first_q) || a.u_backward_acs.metric_valid);
    assume (!(run && !rst && a.u_reversal.read && a.u_reversal.address == 6'd52 && entry_stale));
    assume (!a.u_alpha_store.reading_q || alpha_full);
    assume (!(llr_step_taken && alpha_extra[a.u_alpha_store.read_bank_q[2]]));

    // cut points: lane, recursion and LLR pair proofs
    assume (!a.u_forward_bm.bm_valid || a.u_forward_bm.bm == b.u_forward_bm.bm);
    assume (!a.u_backward_bm.bm_valid || a.u_backward_bm.bm == b.u_backward_bm.bm);
    assume (!a.u_forward_acs.metric_valid || a.u_forward_acs.metric == b.u_forward_acs.metric);
    assume (!a.u_backward_acs.metric_valid || a.u_backward_acs.metric == b.u_backward_acs.metric);
    assume (!a.u_llr.llr_valid || a.u_llr.llr == b.u_llr.llr);

    // macro read words
`ifdef MUTANT_16
    assume (!a_read_q[0] || a.u_alpha_store.g_macro[0].u_sram.rd_word == b.u_alpha_store.g_macro[0].u_sram.rd_word);
    assume (!a_read_q[1] || a.u_alpha_store.g_macro[1].u_sram.rd_word == b.u_alpha_store.g_macro[1].u_sram.rd_word);
`else
    assume (a.u_alpha_store.g_macro[0].u_sram.rd_word == b.u_alpha_store.g_macro[0].u_sram.rd_word);
    assume (a.u_alpha_store.g_macro[1].u_sram.rd_word == b.u_alpha_store.g_macro[1].u_sram.rd_word);
`endif
  end

  // --------------------------------------------------------------------------
  // Relation
  // --------------------------------------------------------------------------

`define SAME(path)        assert (a.path == b.path);
`define SAME_IF(c, path)  assert (!(a.c) || a.path == b.path);

  always_comb begin
    // ports, the LLR word only with its valid bit
    assert (a_llr_valid == b_llr_valid);
    assert (a_llr_window == b_llr_window);
    assert (a_llr_step == b_llr_step);
    assert (a_llr_tag == b_llr_tag);
    assert (a_scan_out == b_scan_out);
    assert (!a_llr_valid || a_llr_value == b_llr_value);

    // period control, input and delay registers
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

    // reversal buffer, and the backward lane's words on its steps
    `SAME(u_reversal.reversed_q)
`ifdef MUTANT_109
    `SAME_IF(reversed_valid_q, u_reversal.rdata)
`else
    `SAME(u_reversal.rdata)
`endif
    assert (!(run && !rst && a.reversed_valid_q) || a.reversed == b.reversed);

    // lane, recursion and LLR valid bits
    `SAME(u_forward_bm.distance_valid_q)
    `SAME(u_forward_bm.square_valid_q)
    `SAME(u_forward_bm.bm_valid)
    `SAME(u_backward_bm.distance_valid_q)
    `SAME(u_backward_bm.square_valid_q)
    `SAME(u_backward_bm.bm_valid)
    `SAME(u_forward_acs.pair_valid_q)
    `SAME(u_forward_acs.metric_valid)
    `SAME(u_llr.pair_valid_q)
    `SAME(u_llr.difference_valid_q)
    `SAME(u_llr.llr_valid)

    // the LLR unit's inputs on its steps, as the LLR pair proof assumes
    assert (!llr_step_taken || a.u_llr.beta == b.u_llr.beta);
    assert (!llr_step_taken || a.rel_alpha == b.rel_alpha);

    // alpha store
    `SAME(u_alpha_store.bank_q)
    `SAME(u_alpha_store.read_bank_q)
`ifdef MUTANT_16
    assert (b.u_alpha_store.reading_q == b_reading_q);
    assert (!a.u_alpha_store.reading_q || b_reading_q);
`else
    `SAME(u_alpha_store.reading_q)
`endif
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    always_comb begin
`ifdef MUTANT_16
      assert (b.u_alpha_store.g_macro[m].u_sram.ce_q == b_ce_q[m]);
      assert (b.u_alpha_store.g_macro[m].u_sram.we_q == b_we_q[m]);
      assert (b.u_alpha_store.g_macro[m].u_sram.read_q == b_read_q[m]);
      assert (!a.u_alpha_store.g_macro[m].u_sram.ce_q || b_ce_q[m]);
      assert (!a_read_q[m] || b_read_q[m]);
      `SAME_IF(u_alpha_store.g_macro[m].u_sram.ce_q, u_alpha_store.g_macro[m].u_sram.we_q)
      `SAME_IF(u_alpha_store.g_macro[m].u_sram.ce_q, u_alpha_store.g_macro[m].u_sram.addr_q)
      assert (alpha_extra[m] || a.u_alpha_store.g_macro[m].u_sram.rdata == b.u_alpha_store.g_macro[m].u_sram.rdata);
`else
      `SAME(u_alpha_store.g_macro[m].u_sram.ce_q)
      `SAME(u_alpha_store.g_macro[m].u_sram.we_q)
      `SAME(u_alpha_store.g_macro[m].u_sram.read_q)
      `SAME(u_alpha_store.g_macro[m].u_sram.addr_q)
      `SAME(u_alpha_store.g_macro[m].u_sram.rdata)
`endif
      `SAME_IF(u_alpha_store.g_macro[m].u_sram.we_q, u_alpha_store.g_macro[m].u_sram.wdata_q)
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_entry
    always_comb begin
`ifdef MUTANT_109
      if (i == 52) begin
        assert (entry_stale || a.u_reversal.g_entry[i].entry_q == b.u_reversal.g_entry[i].entry_q);
      end else begin
        `SAME(u_reversal.g_entry[i].entry_q)
      end
`else
      `SAME(u_reversal.g_entry[i].entry_q)
`endif
    end
  end

endmodule
