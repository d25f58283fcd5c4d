// ----------------------------------------------------------------------------
// alpha_pair.sv
// Two alpha stores whose metrics spread over 127 at most, for mutant 12
// ----------------------------------------------------------------------------

// Copy a is the RTL's alpha store (gd_alpha_store), copy b the proof copy's
// (gm_alpha_store), mutant 12. Both take every input. The metric vector
// spreads over 127 at most, which the spread proof shows of the forward
// recursion that drives it. The macros give free read words, equal in both
// copies, since the assertions make their requests and write words equal.
//
// The stored word, the macros' requests and the read word must be equal.

module alpha_pair (
  input logic        clk,
  input logic        rst,
  input logic        run,
  input logic [5:0]  slot,
  input logic        write,
  input logic [71:0] alpha
);

  logic [55:0] a_rel_alpha, b_rel_alpha;

  gd_alpha_store a (
    .clk, .rst, .scan_en (1'b0), .run, .slot, .write, .alpha, .rel_alpha (a_rel_alpha)
  );

  gm_alpha_store b (
    .clk, .rst, .scan_en (1'b0), .run, .slot, .write, .alpha, .rel_alpha (b_rel_alpha)
  );

  function automatic logic above(input logic [8:0] x, input logic [8:0] y, input int limit);
    return 9'(x - y) <= 9'(limit);
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_state
    for (genvar t = 0; t < 8; t++) begin : g_other
      always_comb begin
        assume (above(alpha[9*s +: 9], alpha[9*t +: 9], 127) || above(alpha[9*t +: 9], alpha[9*s +: 9], 127));
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    always_comb begin
      assume (a.g_macro[m].u_sram.rd_word == b.g_macro[m].u_sram.rd_word);

      assert (a.g_macro[m].u_sram.ce_q == b.g_macro[m].u_sram.ce_q);
      assert (a.g_macro[m].u_sram.we_q == b.g_macro[m].u_sram.we_q);
      assert (a.g_macro[m].u_sram.addr_q == b.g_macro[m].u_sram.addr_q);
      assert (a.g_macro[m].u_sram.wdata_q == b.g_macro[m].u_sram.wdata_q);
      assert (a.g_macro[m].u_sram.read_q == b.g_macro[m].u_sram.read_q);
      assert (a.g_macro[m].u_sram.rdata == b.g_macro[m].u_sram.rdata);
    end
  end

  always_comb begin
    assert (a.word == b.word);
    assert (a.bank_q == b.bank_q);
    assert (a.reading_q == b.reading_q);
    assert (a.read_bank_q == b.read_bank_q);
    assert (a_rel_alpha == b_rel_alpha);
  end

endmodule
