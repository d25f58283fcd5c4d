// ----------------------------------------------------------------------------
// store_pair.sv
// Schedule and pair harnesses of the reliability store
// ----------------------------------------------------------------------------

// No neighbor read of any engine is in flight in store s, from the request
// register to the arrival stage.
`define STORE_READERS_IDLE(s) \
  (s.g_engine[0].u_reader.stage_valid[0] == 1'b0 && s.g_engine[0].u_reader.stage_valid[1] == 1'b0 && \
   s.g_engine[0].u_reader.stage_valid[2] == 1'b0 && s.g_engine[0].u_reader.stage_valid[3] == 1'b0 && \
   s.g_engine[1].u_reader.stage_valid[0] == 1'b0 && s.g_engine[1].u_reader.stage_valid[1] == 1'b0 && \
   s.g_engine[1].u_reader.stage_valid[2] == 1'b0 && s.g_engine[1].u_reader.stage_valid[3] == 1'b0 && \
   s.g_engine[2].u_reader.stage_valid[0] == 1'b0 && s.g_engine[2].u_reader.stage_valid[1] == 1'b0 && \
   s.g_engine[2].u_reader.stage_valid[2] == 1'b0 && s.g_engine[2].u_reader.stage_valid[3] == 1'b0)

// A neighbor read of some engine and a write of some packer hit macro x of
// store s in the same cycle.
`define READ_WRITE_ON_MACRO(s, x) \
  ((s.read_hit[0][x] || s.read_hit[1][x] || s.read_hit[2][x]) && s.mem_we[x])

// ============================================================================
// Store controls under the sequencer
// ============================================================================

// The sequencer drives the store (gm_ names, with no patch the RTL) as in
// the three-engine top. Stall, enable, the table and block flags, the
// engines' LLR ports and reset are free.
//
// Properties, each assumed by the store pair:
//   - run and stall are never high together;
//   - while the sequencer is stopped and not stalled, no neighbor read is
//     in flight, so the macros' clocks, which the drain keeps running, never
//     advance a read that a reader waits for;
//   - no neighbor read meets a write on a macro, since the readers and the
//     packers load their requests on the same edges in different slots.

module store_schedule #(
  parameter int NUM_ENGINES = 3
) (
  input logic                      clk,
  input logic                      rst,
  input logic                      stall,
  input logic                      enable,
  input logic                      table_quiet,
  input logic [1:0]                block_ready,
  input logic [NUM_ENGINES-1:0]    eng_llr_valid,
  input logic [NUM_ENGINES-1:0]    eng_llr_window,
  input logic [NUM_ENGINES*5-1:0]  eng_llr_step,
  input logic [NUM_ENGINES*15-1:0] eng_llr_value,
  input logic [NUM_ENGINES*7-1:0]  eng_llr_tag
);

  logic       run;
  logic [5:0] cyc;
  logic       cur_valid;
  logic       cur_half;
  logic [2:0] cur_pass;
  logic [2:0] cur_k;
  logic       nxt_valid;
  logic       nxt_half;
  logic [2:0] nxt_pass;
  logic [2:0] nxt_k;

  /* verilator lint_off PINCONNECTEMPTY */
  gm_sequencer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_sequencer (
    .clk, .rst, .scan_en (1'b0), .stall, .enable, .table_quiet, .block_ready,
    .running (), .run, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k,
    .nxt_valid, .nxt_half, .nxt_pass, .nxt_k, .half_release (), .busy ()
  );

  gm_reliability_store #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_store (
    .clk, .rst, .scan_en (1'b0), .run, .stall, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k,
    .nxt_valid, .nxt_half, .nxt_pass, .nxt_k, .eng_llr_valid, .eng_llr_window, .eng_llr_step,
    .eng_llr_value, .eng_llr_tag, .fwd_ibits (), .drain_valid (), .drain_word (), .block_drained ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    assert (!(run && stall));
    assert (run || stall || `STORE_READERS_IDLE(u_store));
  end

  for (genvar x = 0; x < 6; x++) begin : g_macro
    always_comb begin
      assert (!`READ_WRITE_ON_MACRO(u_store, x));
    end
  end

endmodule

// ============================================================================
// Two stores side by side
// ============================================================================

// Copy a is the RTL's store (gd_reliability_store), copy b the proof copy's
// (gm_reliability_store), mutant 97 with its patch. Both share every input
// and start from the same state. The schedule proof gives the assumptions
// on the inputs and the RTL copy's readers, and the drain proof
// (store_drain.sv) the last one: no write hits a macro while the drain
// reads it. Without it a write can turn the drain's read of macro 3 into a
// stale word that differs between the copies.
//
// The macros give free read words, equal in both copies. For macro 3 this
// holds wherever the RTL copy takes its read word: the mutant only adds
// reads, so the contents stay alike, and every read of the RTL copy is also
// a read of the mutant at the same edge and address, after which both read
// registers load together. The assertions on macro 3's pins check exactly
// that. The other macros' pins must be equal.
//
// The store's outputs must be equal: the engines' interfering bits and the
// drain's words to the output unit.

module store_pair #(
  parameter int NUM_ENGINES = 3
) (
  input logic                      clk,
  input logic                      rst,
  input logic                      run,
  input logic                      stall,
  input logic [5:0]                cyc,
  input logic                      cur_valid,
  input logic                      cur_half,
  input logic [2:0]                cur_pass,
  input logic [2:0]                cur_k,
  input logic                      nxt_valid,
  input logic                      nxt_half,
  input logic [2:0]                nxt_pass,
  input logic [2:0]                nxt_k,
  input logic [NUM_ENGINES-1:0]    eng_llr_valid,
  input logic [NUM_ENGINES-1:0]    eng_llr_window,
  input logic [NUM_ENGINES*5-1:0]  eng_llr_step,
  input logic [NUM_ENGINES*15-1:0] eng_llr_value,
  input logic [NUM_ENGINES*7-1:0]  eng_llr_tag
);

  logic [NUM_ENGINES*4-1:0] a_fwd_ibits, b_fwd_ibits;
  logic                     a_drain_valid, b_drain_valid;
  logic [59:0]              a_drain_word, b_drain_word;
  logic                     a_block_drained, b_block_drained;

  gd_reliability_store #(
    .NUM_ENGINES (NUM_ENGINES)
  ) a (
    .clk, .rst, .scan_en (1'b0), .run, .stall, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k,
    .nxt_valid, .nxt_half, .nxt_pass, .nxt_k, .eng_llr_valid, .eng_llr_window, .eng_llr_step,
    .eng_llr_value, .eng_llr_tag, .fwd_ibits (a_fwd_ibits), .drain_valid (a_drain_valid),
    .drain_word (a_drain_word), .block_drained (a_block_drained)
  );

  gm_reliability_store #(
    .NUM_ENGINES (NUM_ENGINES)
  ) b (
    .clk, .rst, .scan_en (1'b0), .run, .stall, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k,
    .nxt_valid, .nxt_half, .nxt_pass, .nxt_k, .eng_llr_valid, .eng_llr_window, .eng_llr_step,
    .eng_llr_value, .eng_llr_tag, .fwd_ibits (b_fwd_ibits), .drain_valid (b_drain_valid),
    .drain_word (b_drain_word), .block_drained (b_block_drained)
  );

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  always_comb begin
    assume (!(run && stall));
    assume (run || stall || `STORE_READERS_IDLE(a));
    assume (!`READ_WRITE_ON_MACRO(a, 3));
`ifndef DRAIN_WRITES_FREE
    assume (!(a.drain_req && a.drain_half && a.drain_macro == 2'd0 && a.mem_we[3]));
`endif
  end

  // --------------------------------------------------------------------------
  // Drain clock enable
  // --------------------------------------------------------------------------

  // The drain's clock gate is enabled from the drain's own registers, which
  // the proof's clock model reads as a loop through the gate's latch. The
  // settings cut the enable in both copies, and it is assumed equal to its
  // expression here, so the drain behaves as in the RTL. The expression is
  // written inverted, to avoid its being merged with the enable's own
  // logic, and the assumption folded away, before the cut.
  `define DRAIN_ACTIVE(s) \
    !(!s.u_drain.busy & !s.u_drain.start & !(|s.u_drain.last_write) & !s.u_drain.stage_valid[1] & \
      !s.u_drain.stage_valid[2] & !s.u_drain.stage_valid[3] & !s.u_drain.drain_valid & !s.u_drain.drained)

  always_comb begin
    assume (a.u_drain.active == `DRAIN_ACTIVE(a));
    assume (b.u_drain.active == `DRAIN_ACTIVE(b));
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar x = 0; x < 6; x++) begin : g_macro
    always_comb begin
      assume (a.g_macro[x].u_sram.rd_word == b.g_macro[x].u_sram.rd_word);

      assert (a.g_macro[x].u_sram.we_q == b.g_macro[x].u_sram.we_q);
      assert (!a.g_macro[x].u_sram.ce_q || b.g_macro[x].u_sram.ce_q);
      assert (!a.g_macro[x].u_sram.read_q || b.g_macro[x].u_sram.read_q);
      assert (!a.g_macro[x].u_sram.ce_q || a.g_macro[x].u_sram.addr_q == b.g_macro[x].u_sram.addr_q);
      assert (!a.g_macro[x].u_sram.we_q || a.g_macro[x].u_sram.wdata_q == b.g_macro[x].u_sram.wdata_q);
      if (x != 3) begin
        assert (a.g_macro[x].u_sram.ce_q == b.g_macro[x].u_sram.ce_q);
        assert (a.g_macro[x].u_sram.read_q == b.g_macro[x].u_sram.read_q);
        assert (a.g_macro[x].u_sram.rdata == b.g_macro[x].u_sram.rdata);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reads of macro 3 in flight
  // --------------------------------------------------------------------------

  // The request register and stage 0 of a reader load together.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_request
    for (genvar x = 0; x < 6; x++) begin : g_macro
      always_comb begin
        assert (a.g_engine[e].u_reader.req_hit[x] ==
                (a.g_engine[e].u_reader.REACHABLE[x % 3] && a.g_engine[e].u_reader.stage_valid[0]
                 && {a.g_engine[e].u_reader.stage_half[0], a.g_engine[e].u_reader.stage_macro[0]}
                    == 3'(4 * (x / 3) + x % 3)));
      end
    end
  end

  // A read of macro 3 that a reader or the drain has in flight finds both
  // copies' request, read flop and read register alike at its stage. Engine
  // 2 never reads macro 3.
  `define MACRO_3 a.g_macro[3].u_sram
  `define MACRO_3_COPY b.g_macro[3].u_sram

  for (genvar e = 0; e < 2; e++) begin : g_reader
    for (genvar i = 1; i < 4; i++) begin : g_stage
      logic on_macro_3;

      assign on_macro_3 = a.g_engine[e].u_reader.stage_valid[i] && a.g_engine[e].u_reader.stage_half[i]
                          && a.g_engine[e].u_reader.stage_macro[i] == 2'd0;

      always_comb begin
        if (i == 1) assert (!on_macro_3 || (`MACRO_3.ce_q && !`MACRO_3.we_q && `MACRO_3_COPY.ce_q));
        if (i == 2) assert (!on_macro_3 || (`MACRO_3.read_q && `MACRO_3_COPY.read_q));
        if (i == 3) assert (!on_macro_3 || `MACRO_3.rdata == `MACRO_3_COPY.rdata);
      end
    end
  end

  for (genvar i = 1; i < 4; i++) begin : g_drain
    logic on_macro_3;

    assign on_macro_3 = a.u_drain.stage_valid[i] && a.u_drain.stage_half[i] && a.u_drain.stage_macro[i] == 2'd0;

    always_comb begin
      if (i == 1) assert (!on_macro_3 || (`MACRO_3.ce_q && !`MACRO_3.we_q && `MACRO_3_COPY.ce_q));
      if (i == 2) assert (!on_macro_3 || (`MACRO_3.read_q && `MACRO_3_COPY.read_q));
      if (i == 3) assert (!on_macro_3 || `MACRO_3.rdata == `MACRO_3_COPY.rdata);
    end
  end

  // Readers' registers behind the arrival stage
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_arrived
    always_comb begin
      assert (a.g_engine[e].u_reader.staged_upper == b.g_engine[e].u_reader.staged_upper);
      assert (a.g_engine[e].u_reader.staged_lower == b.g_engine[e].u_reader.staged_lower);
      assert (a.g_engine[e].u_reader.start_upper == b.g_engine[e].u_reader.start_upper);
      assert (a.g_engine[e].u_reader.start_lower == b.g_engine[e].u_reader.start_lower);
      assert (a.g_engine[e].u_reader.active_upper == b.g_engine[e].u_reader.active_upper);
      assert (a.g_engine[e].u_reader.active_lower == b.g_engine[e].u_reader.active_lower);
      assert (a.g_engine[e].u_reader.last_upper_b == b.g_engine[e].u_reader.last_upper_b);
      assert (a.g_engine[e].u_reader.last_lower_b == b.g_engine[e].u_reader.last_lower_b);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (a_fwd_ibits == b_fwd_ibits);
    assert (a_drain_valid == b_drain_valid);
    assert (a_drain_word == b_drain_word);
    assert (a_block_drained == b_block_drained);
  end

endmodule
