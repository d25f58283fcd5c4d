// ----------------------------------------------------------------------------
// store_drain.sv
// Drain reads against packer writes of the store
// ----------------------------------------------------------------------------

// ============================================================================
// Ghost state
// ============================================================================

// Both harnesses below compute these from the sequencer's outputs alone, so
// that the write timing proved with an engine and a packer can be assumed
// on the store's packer ports. Like every register of the proofs, they
// start at 0.

// Valid bit, half and last-period flag (pass 7, segment 0) of the two
// periods before the current one, shifted at every run edge of cyc 63.
module period_history (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic [5:0] cyc,
  input  logic       cur_valid,
  input  logic       cur_half,
  input  logic [2:0] cur_pass,
  input  logic [2:0] cur_k,
  output logic [2:0] last [1:2]
);

  always_ff @(posedge clk) begin
    if (rst) begin
      last[1] <= 3'd0;
      last[2] <= 3'd0;
    end else if (run && cyc == 6'd63) begin
      last[1] <= {cur_valid, cur_half, cur_pass == 3'd7 && cur_k == 3'd0};
      last[2] <= last[1];
    end
  end

endmodule

// Cycles without stall since the last run-cycle that had a forward of each
// half, saturating at 4095. The register holds the complement, so that its
// start at 0 reads as a half never used. The drain's count advances on the
// same cycles while the drain is busy.
module half_age (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        run,
  input  logic        cur_valid,
  input  logic        cur_half,
  output logic [11:0] age [2]
);

  logic [11:0] age_n [2];

  for (genvar d = 0; d < 2; d++) begin : g_half
    always_ff @(posedge clk) begin
      if (rst) begin
        age_n[d] <= 12'd0;
      end else if (run && cur_valid && cur_half == 1'(d)) begin
        age_n[d] <= 12'hfff;
      end else if (!stall && age_n[d] != 12'd0) begin
        age_n[d] <= age_n[d] - 12'd1;
      end
    end

    assign age[d] = ~age_n[d];
  end

endmodule

// Write timing of a packer, stated on the sequencer's outputs and history.
//   RECENT: a write of half d needs a forward of d in the current period
//   or the one before, or in the one before that up to cyc 20.
//   LAST: the last words of a block (both windows of segment 0 in pass 7)
//   are written in the second period after the block's last one, window b
//   at cyc 14 and window a at cyc 20, and nothing else is flagged last.
`define WRITE_RECENT(d) \
  ((cur_valid && cur_half == 1'(d)) || (last[1][2] && last[1][1] == 1'(d)) || \
   (last[2][2] && last[2][1] == 1'(d) && cyc <= 6'd20))

`define WRITE_HALF(hits, d) \
  (hits[3*(d)] || hits[3*(d)+1] || hits[3*(d)+2] || hits[6+3*(d)] || hits[7+3*(d)] || hits[8+3*(d)])

`define LAST_WRITE_TIMED(write, half, window) \
  (!(write) || (last[2][2] && last[2][0] && last[2][1] == (half) && cyc == ((window) ? 6'd14 : 6'd20)))

`define LAST_WRITE_DUE(write, half, window, slot, side) \
  (!(last[2][2] && last[2][0] && cyc == (slot)) || ((write) && (window) == (side) && (half) == last[2][1]))

// ============================================================================
// Write timing of one engine and its packer
// ============================================================================

// The sequencer drives an engine (every engine is built alike) and packer
// ENGINE, as in the three-engine top. Stall, enable, the table and block
// flags, the samples, interfering bits, level table, LLR shift and reset
// are free.
//
// With LAST_WORDS set the harness checks LAST on the packer. Otherwise it
// checks RECENT and LAST on the packer, and takes LAST, as proved with
// LAST_WORDS, on packer 0 fed alike. The flags do not depend on the
// engine's number, and PDR proves LAST far sooner from packer 0's.

module store_writes #(
  parameter int ENGINE     = 0,
  parameter bit LAST_WORDS = 1'b0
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

  logic        run;
  logic [5:0]  cyc;
  logic        cur_valid;
  logic        cur_half;
  logic [2:0]  cur_pass;
  logic [2:0]  cur_k;
  logic        nxt_valid;
  logic        nxt_half;
  logic [2:0]  nxt_pass;
  logic [2:0]  nxt_k;

  logic        llr_valid;
  logic        llr_window;
  logic [4:0]  llr_step;
  logic [14:0] llr_value;
  logic [6:0]  llr_tag;

  logic [11:0] hits;
  logic [7:0]  write_addr [2];
  logic [59:0] write_data [2];
  logic        last_write;
  logic        last_write_half;
  logic        last_write_window;
  logic [2:0]  last [1:2];

  /* verilator lint_off PINCONNECTEMPTY */
  gm_sequencer #(
    .NUM_ENGINES (3)
  ) u_sequencer (
    .clk, .rst, .scan_en (1'b0), .stall, .enable, .table_quiet, .block_ready,
    .running (), .run, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k,
    .nxt_valid, .nxt_half, .nxt_pass, .nxt_k, .half_release (), .busy ()
  );

  gm_engine u_engine (
    .clk, .rst, .scan_en (1'b0), .scan_in (4'd0), .scan_out (), .run, .cyc, .fwd_valid (cur_valid),
    .fwd_samples, .fwd_ibits, .fwd_tag ({cur_half, cur_pass, cur_k}), .levels, .llr_shift,
    .llr_valid, .llr_window, .llr_step, .llr_value, .llr_tag
  );
  /* verilator lint_on PINCONNECTEMPTY */

  gm_llr_packer #(
    .ENGINE      (ENGINE),
    .NUM_ENGINES (3)
  ) u_packer (
    .clk, .rst, .scan_en (1'b0), .run, .slot (cyc[2:0]), .llr_valid, .llr_window, .llr_step,
    .llr_value, .llr_tag, .req_hit (hits), .req_addr (write_addr), .req_data (write_data),
    .last_write, .last_write_half, .last_write_window
  );

  period_history u_history (
    .clk, .rst, .run, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k, .last
  );

  if (LAST_WORDS) begin : g_last
    always_comb begin
      assert (`LAST_WRITE_TIMED(last_write, last_write_half, last_write_window));
      assert (`LAST_WRITE_DUE(last_write, last_write_half, last_write_window, 6'd14, 1'b1));
      assert (`LAST_WRITE_DUE(last_write, last_write_half, last_write_window, 6'd20, 1'b0));
    end
  end else begin : g_writes
    logic [11:0] reference_hits;
    logic [7:0]  reference_addr [2];
    logic [59:0] reference_data [2];
    logic        reference_last;
    logic        reference_half;
    logic        reference_window;

    gm_llr_packer #(
      .ENGINE      (0),
      .NUM_ENGINES (3)
    ) u_reference (
      .clk, .rst, .scan_en (1'b0), .run, .slot (cyc[2:0]), .llr_valid, .llr_window, .llr_step,
      .llr_value, .llr_tag, .req_hit (reference_hits), .req_addr (reference_addr),
      .req_data (reference_data), .last_write (reference_last), .last_write_half (reference_half),
      .last_write_window (reference_window)
    );

    for (genvar d = 0; d < 2; d++) begin : g_half
      always_comb begin
        assert (!`WRITE_HALF(hits, d) || `WRITE_RECENT(d));
      end
    end

    always_comb begin
      assume (`LAST_WRITE_TIMED(reference_last, reference_half, reference_window));
      assume (`LAST_WRITE_DUE(reference_last, reference_half, reference_window, 6'd14, 1'b1));
      assume (`LAST_WRITE_DUE(reference_last, reference_half, reference_window, 6'd20, 1'b0));

      assert (`LAST_WRITE_TIMED(last_write, last_write_half, last_write_window));
      assert (`LAST_WRITE_DUE(last_write, last_write_half, last_write_window, 6'd14, 1'b1));
      assert (`LAST_WRITE_DUE(last_write, last_write_half, last_write_window, 6'd20, 1'b0));
    end
  end

endmodule

// ============================================================================
// Drain against writes under the sequencer
// ============================================================================

// The sequencer drives the store (gm_ names, with no patch the RTL) as in
// the three-engine top. The settings cut the packers' write requests and
// last-word flags, which take the timing proved by store_writes for each
// engine, and the drain's clock enable. Stall, enable, the table and block
// flags, the engines' LLR ports and reset are free.
//
// Property, assumed by the store pair for macro 3: no packer write hits a
// macro in a cycle where the drain reads it. A drain starts at cyc 21 of
// the second period after a block's last one, once the window a flags of
// cyc 20 are in, and reads 768 words on as many cycles without stall,
// while the next block of the same half needs 32 periods of the other half
// first. The helper assertions below state this as an induction.

module store_drain (
  input logic         clk,
  input logic         rst,
  input logic         stall,
  input logic         enable,
  input logic         table_quiet,
  input logic [1:0]   block_ready,
  input logic [2:0]   eng_llr_valid,
  input logic [2:0]   eng_llr_window,
  input logic [14:0]  eng_llr_step,
  input logic [44:0]  eng_llr_value,
  input logic [20:0]  eng_llr_tag
);

  // Cycles from a block's last forward to the drain's first read, and the
  // least gap between two blocks of one half.
  localparam logic [11:0] DRAIN_AGE = 12'd86;
  localparam logic [11:0] BLOCK_GAP = 12'd2000;

  logic        running;
  logic        run;
  logic [5:0]  cyc;
  logic        cur_valid;
  logic        cur_half;
  logic [2:0]  cur_pass;
  logic [2:0]  cur_k;
  logic        nxt_valid;
  logic        nxt_half;
  logic [2:0]  nxt_pass;
  logic [2:0]  nxt_k;
  logic [2:0]  last [1:2];
  logic [11:0] age [2];
  logic [10:0] position;

  /* verilator lint_off PINCONNECTEMPTY */
  gm_sequencer #(
    .NUM_ENGINES (3)
  ) u_sequencer (
    .clk, .rst, .scan_en (1'b0), .stall, .enable, .table_quiet, .block_ready,
    .running, .run, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k,
    .nxt_valid, .nxt_half, .nxt_pass, .nxt_k, .half_release (), .busy ()
  );

  gm_reliability_store #(
    .NUM_ENGINES (3)
  ) u_store (
    .clk, .rst, .scan_en (1'b0), .run, .stall, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k,
    .nxt_valid, .nxt_half, .nxt_pass, .nxt_k, .eng_llr_valid, .eng_llr_window, .eng_llr_step,
    .eng_llr_value, .eng_llr_tag, .fwd_ibits (), .drain_valid (), .drain_word (), .block_drained ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  period_history u_history (
    .clk, .rst, .run, .cyc, .cur_valid, .cur_half, .cur_pass, .cur_k, .last
  );

  half_age u_age (
    .clk, .rst, .stall, .run, .cur_valid, .cur_half, .age
  );

  // run-cycles since the block's first, while cur_valid
  assign position = {cur_pass, ~cur_k[1:0], cyc};

  // --------------------------------------------------------------------------
  // Packers and drain clock
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < 3; e++) begin : g_packer
    for (genvar d = 0; d < 2; d++) begin : g_half
      always_comb begin
        assume (!`WRITE_HALF(u_store.write_hit[e], d) || `WRITE_RECENT(d));
      end
    end

`ifndef LAST_WORDS_FREE
    always_comb begin
      assume (`LAST_WRITE_TIMED(u_store.last_write[e], u_store.last_write_half[e], u_store.last_write_window[e]));
      assume (`LAST_WRITE_DUE(u_store.last_write[e], u_store.last_write_half[e], u_store.last_write_window[e],
                              6'd14, 1'b1));
      assume (`LAST_WRITE_DUE(u_store.last_write[e], u_store.last_write_half[e], u_store.last_write_window[e],
                              6'd20, 1'b0));
    end
`endif
  end

  // The drain's clock enable is cut, because the latch of its gate closes a
  // structural loop in the proof's clock model, and assumed equal to its
  // expression. The expression is written inverted, so that it is not
  // merged with the enable's own logic before the cut.
  always_comb begin
    assume (u_store.u_drain.active ==
            !(!u_store.u_drain.busy & !u_store.u_drain.start & !(|u_store.u_drain.last_write) &
              !u_store.u_drain.stage_valid[1] & !u_store.u_drain.stage_valid[2] &
              !u_store.u_drain.stage_valid[3] & !u_store.u_drain.drain_valid & !u_store.u_drain.drained));
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------

  for (genvar x = 0; x < 6; x++) begin : g_macro
    always_comb begin
      assert (!(u_store.drain_req && u_store.drain_half == 1'(x / 3) && u_store.drain_macro == 2'(x % 3) &&
                u_store.mem_we[x]));
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // The helper assertions below need the packers' last words in time. The
  // visible variant takes these free and checks the property alone.

`ifndef LAST_WORDS_FREE
  // Segments count down from 3. Up to cyc 31 the next period equals the
  // current one; from cyc 32 it follows the block or, after a block's last
  // period, starts one of the other half or none. A stopped sequencer holds
  // no period, and the previous period is the history's first.
  always_comb begin
    assert (cur_k <= 3'd3 && nxt_k <= 3'd3);
    assert (!(running && cyc <= 6'd31) ||
            (nxt_valid == cur_valid &&
             (!cur_valid || (nxt_half == cur_half && nxt_pass == cur_pass && nxt_k == cur_k))));
    assert (!(running && cyc >= 6'd32 && cur_valid && !(cur_pass == 3'd7 && cur_k == 3'd0)) ||
            (nxt_valid && nxt_half == cur_half &&
             (cur_k == 3'd0 ? (nxt_pass == cur_pass + 3'd1 && nxt_k == 3'd3)
                            : (nxt_pass == cur_pass && nxt_k == cur_k - 3'd1))));
    assert (!(running && cyc >= 6'd32 && cur_valid && cur_pass == 3'd7 && cur_k == 3'd0) || !nxt_valid ||
            (nxt_half != cur_half && nxt_pass == 3'd0 && nxt_k == 3'd3));
    assert (!(nxt_valid && nxt_pass == 3'd0 && nxt_k == 3'd3) || u_sequencer.block_half != nxt_half);
    assert (running || (!cur_valid && !nxt_valid && !u_sequencer.prev_valid && cyc == 6'd0));
    assert (u_sequencer.prev_valid == last[1][2]);
    assert (!(last[1][2] && !last[1][0]) || (cur_valid && cur_half == last[1][1]));
    assert (!(last[2][2] && !last[2][0]) || (last[1][2] && last[1][1] == last[2][1]));
  end

  // --------------------------------------------------------------------------
  // Blocks of each half
  // --------------------------------------------------------------------------

  // For half d, with o the other half: inside a block of d the age stays 0
  // after its first cycle; a block of o is as old as its position; a block
  // of d is taken only after a long gap; the half last used is the one the
  // sequencer will not take next.
  for (genvar d = 0; d < 2; d++) begin : g_block
    localparam logic o = 1'(1 - d);

    logic cur_own;
    logic cur_other;
    logic nxt_own;
    logic nxt_other;
    logic last_final [1:2];

    assign cur_own       = cur_valid && cur_half == 1'(d);
    assign cur_other     = cur_valid && cur_half == o;
    assign nxt_own       = nxt_valid && nxt_half == 1'(d);
    assign nxt_other     = nxt_valid && nxt_half == o;
    assign last_final[1] = last[1][2] && last[1][0] && last[1][1] == 1'(d);
    assign last_final[2] = last[2][2] && last[2][0] && last[2][1] == 1'(d);

    always_comb begin
      assert (!cur_own || age[d] == 12'd0 || (position == 11'd0 && age[d] >= BLOCK_GAP));
      assert (!cur_other || age[d] >= {1'b0, position});
      assert (!(nxt_own && !cur_own) || (age[d] >= BLOCK_GAP && nxt_pass == 3'd0 && nxt_k == 3'd3));
      assert (!(u_sequencer.block_half == 1'(d) && !cur_other && !nxt_other) || age[d] >= BLOCK_GAP);
      assert (!cur_own || u_sequencer.block_half == o ||
              (nxt_other && nxt_pass == 3'd0 && nxt_k == 3'd3 && u_sequencer.block_half == 1'(d)));
      assert (!(age[d] < age[o] && !cur_other && !nxt_other) || u_sequencer.block_half == o);
      assert (!(!cur_own && age[d] < age[o]) || {1'b0, age[o]} >= 13'(age[d]) + 13'd2047 ||
              age[o] == 12'hfff);
    end

    // Periods after a block's last one
    always_comb begin
      assert (!(last[1][2] && last[1][1] == 1'(d) && !cur_own) || (running && age[d] == 12'(cyc)));
      assert (!(last[2][2] && last[2][1] == 1'(d) && !(last[1][2] && last[1][1] == 1'(d)) && !cur_own) ||
              (running && age[d] == 12'd64 + 12'(cyc)));
      assert (!last_final[1] || !cur_valid || (cur_other && cur_pass == 3'd0 && cur_k == 3'd3));
      assert (!last_final[2] || (!(last[1][2] && (last[1][1] == 1'(d) || last[1][0])) && !cur_own));
      assert (!last_final[2] || !cur_valid || (cur_other && cur_pass == 3'd0 && cur_k >= 3'd2));
    end

    // Drain flags and reads of half d
    for (genvar e = 0; e < 3; e++) begin : g_flag
      always_comb begin
        assert (u_store.u_drain.done[d][2*e+1] == (last_final[2] && cyc >= 6'd15 && cyc <= 6'd21));
        assert (u_store.u_drain.done[d][2*e] == (last_final[2] && cyc == 6'd21));
      end
    end

    always_comb begin
      assert (!(u_store.u_drain.busy && u_store.u_drain.half == 1'(d)) ||
              (age[d] == DRAIN_AGE + 12'(u_store.u_drain.count) && u_store.u_drain.count <= 10'd767 &&
               u_store.u_drain.expect_half == o));
    end
  end

  // --------------------------------------------------------------------------
  // Half the drain expects next
  // --------------------------------------------------------------------------

  // A block whose drain has not started: the one that ended before the
  // last period, up to cyc 21, or the one before the current period, or
  // else the current, the chosen next, or the next to take.
  logic expected;

  always_comb begin
    if (last[2][2] && last[2][0] && cyc <= 6'd21) begin
      expected = last[2][1];
    end else if (last[1][2] && last[1][0]) begin
      expected = last[1][1];
    end else if (cur_valid) begin
      expected = cur_half;
    end else if (nxt_valid) begin
      expected = nxt_half;
    end else begin
      expected = u_sequencer.block_half;
    end
  end

  always_comb begin
    assert (u_store.u_drain.expect_half == expected);
  end
`endif

endmodule
