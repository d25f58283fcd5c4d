// ----------------------------------------------------------------------------
// lp_engine_proof.sv
// Release 2.1 engine against release 2.0's, same inputs
// ----------------------------------------------------------------------------

// Copy base is release 2.0's engine (gd_ names), copy narrow release 2.1's
// (the same files with lp_ names). Both take every input port, with scan_en
// tied low. The macros' read words are free words, equal in both copies;
// their pins are compared in every cycle, so that one memory shared by both
// copies would return exactly these words.
//
// Both copies start in corresponding states. Every register that both
// engines hold starts at the same arbitrary value, and each narrowed lane
// register of 2.1 at a value that stands for 2.0's (see the lane relation).
// Every state of 2.1 has a corresponding state of 2.0. The only 2.0 states
// left out hold 7'h7f in a distance register, which the subtraction never
// gives. No reset is assumed.
//
// With LEVELS_STABLE the level table may only change in a cycle in which no
// lane stage of the engine holds a valid step, the condition of the table's
// multicycle path.

module lp_engine_proof (
  input logic         clk,
  input logic         rst,
  input logic [3:0]   scan_in,
  input logic         run,
  input logic [5:0]   cyc,
  input logic         fwd_valid,
  input logic [17:0]  fwd_samples,
  input logic [3:0]   fwd_ibits,
  input logic [6:0]   fwd_tag,
  input logic [383:0] levels,
  input logic [2:0]   llr_shift
);

  logic        base_llr_valid,  narrow_llr_valid;
  logic        base_llr_window, narrow_llr_window;
  logic [4:0]  base_llr_step,   narrow_llr_step;
  logic [14:0] base_llr_value,  narrow_llr_value;
  logic [6:0]  base_llr_tag,    narrow_llr_tag;
  logic [3:0]  base_scan_out,   narrow_scan_out;

  gd_engine base (
    .clk, .rst, .scan_en (1'b0), .scan_in, .scan_out (base_scan_out), .run, .cyc, .fwd_valid,
    .fwd_samples, .fwd_ibits, .fwd_tag, .levels, .llr_shift,
    .llr_valid (base_llr_valid), .llr_window (base_llr_window), .llr_step (base_llr_step),
    .llr_value (base_llr_value), .llr_tag (base_llr_tag)
  );

  lp_engine narrow (
    .clk, .rst, .scan_en (1'b0), .scan_in, .scan_out (narrow_scan_out), .run, .cyc, .fwd_valid,
    .fwd_samples, .fwd_ibits, .fwd_tag, .levels, .llr_shift,
    .llr_valid (narrow_llr_valid), .llr_window (narrow_llr_window), .llr_step (narrow_llr_step),
    .llr_value (narrow_llr_value), .llr_tag (narrow_llr_tag)
  );

  // --------------------------------------------------------------------------
  // Start flag and previous level table
  // --------------------------------------------------------------------------

  logic         start_q = 1'b1;
  logic [383:0] levels_q;

  always_ff @(posedge clk) begin
    start_q  <= 1'b0;
    levels_q <= levels;
  end

  // --------------------------------------------------------------------------
  // Assumptions
  // --------------------------------------------------------------------------

  logic lanes_busy;

  assign lanes_busy = base.forward_q | base.u_forward_bm.distance_valid_q | base.u_forward_bm.square_valid_q
                      | base.u_forward_bm.bm_valid
                      | base.reversed_valid_q | base.u_backward_bm.distance_valid_q
                      | base.u_backward_bm.square_valid_q | base.u_backward_bm.bm_valid;

  always_comb begin
`ifdef LEVELS_STABLE
    assume (!lanes_busy || levels == levels_q);
`endif
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // llr_value counts only with llr_valid. The relation below also holds the
  // LLR register equal in every cycle.
  always_comb begin
    port_llr_valid:  assert (base_llr_valid == narrow_llr_valid);
    port_llr_value:  assert (!base_llr_valid || base_llr_value == narrow_llr_value);
    port_llr_window: assert (base_llr_window == narrow_llr_window);
    port_llr_step:   assert (base_llr_step == narrow_llr_step);
    port_llr_tag:    assert (base_llr_tag == narrow_llr_tag);
    port_scan_out:   assert (base_scan_out == narrow_scan_out);
  end

  // Macro read words and pins
  for (genvar m = 0; m < 2; m++) begin : g_macro
    always_comb begin
      assume (base.u_alpha_store.g_macro[m].u_sram.rd_word == narrow.u_alpha_store.g_macro[m].u_sram.rd_word);
      pin_ce:   assert (base.u_alpha_store.g_macro[m].u_sram.ce_q == narrow.u_alpha_store.g_macro[m].u_sram.ce_q);
      pin_we:   assert (base.u_alpha_store.g_macro[m].u_sram.we_q == narrow.u_alpha_store.g_macro[m].u_sram.we_q);
      pin_addr: assert (base.u_alpha_store.g_macro[m].u_sram.addr_q == narrow.u_alpha_store.g_macro[m].u_sram.addr_q);
      pin_wd:   assert (base.u_alpha_store.g_macro[m].u_sram.wd_word == narrow.u_alpha_store.g_macro[m].u_sram.wd_word);
    end
  end

  // --------------------------------------------------------------------------
  // Relation of the two copies
  // --------------------------------------------------------------------------

  // Assumed in the first cycle and asserted in every cycle, so the prover
  // checks that it is inductive. With PORTS_ONLY it is only assumed in the
  // first cycle, and a bounded search looks for a difference at the ports
  // and macro pins alone.
`ifdef PORTS_ONLY
`define RELATE(name, condition) \
    assume (!start_q || (condition));
`else
`define RELATE(name, condition) \
    assume (!start_q || (condition)); \
    name: assert (condition);
`endif
`define SAME(name, path) `RELATE(name, base.path == narrow.path)

  always_comb begin
    // period control, input, delay and tag registers
    `SAME(slot_q, slot_q)
    `SAME(shift_q, shift_q)
    `SAME(forward_q, forward_q)
    `SAME(forward_first_q, forward_first_q)
    `SAME(backward_first_q, backward_first_q)
    `SAME(llr_window_q, llr_window)
    `SAME(llr_step_q, llr_step)
    `SAME(samples_q, samples_q)
    `SAME(ibits_q, ibits_q)
    `SAME(tag_q, tag_q)
    `SAME(backward_tag_q, backward_tag_q)
    `SAME(llr_tag_q, llr_tag)
    `SAME(delay_valid_q, delay_valid_q)
    `SAME(delay_1, g_delay[1].stage_q)
    `SAME(delay_2, g_delay[2].stage_q)
    `SAME(delay_3, g_delay[3].stage_q)
    `SAME(delay_4, g_delay[4].stage_q)
    `SAME(backward_q, backward_q)
    `SAME(reversed_valid_q, reversed_valid_q)

    // reversal buffer control and read register
    `SAME(reversal_reversed_q, u_reversal.reversed_q)
    `SAME(reversal_rdata, u_reversal.rdata)

    // lane valid bits and branch metrics
    `SAME(forward_bm_distance_valid_q, u_forward_bm.distance_valid_q)
    `SAME(forward_bm_square_valid_q, u_forward_bm.square_valid_q)
    `SAME(forward_bm_valid, u_forward_bm.bm_valid)
    `SAME(forward_bm, u_forward_bm.bm)
    `SAME(backward_bm_distance_valid_q, u_backward_bm.distance_valid_q)
    `SAME(backward_bm_square_valid_q, u_backward_bm.square_valid_q)
    `SAME(backward_bm_valid, u_backward_bm.bm_valid)
    `SAME(backward_bm, u_backward_bm.bm)

    // recursions
    `SAME(forward_acs_pair_valid_q, u_forward_acs.pair_valid_q)
    `SAME(forward_acs_metric_valid, u_forward_acs.metric_valid)
    `SAME(forward_acs_metric, u_forward_acs.metric)
    `SAME(backward_acs_pair_valid_q, u_backward_acs.pair_valid_q)
    `SAME(backward_acs_metric_valid, u_backward_acs.metric_valid)
    `SAME(backward_acs_metric, u_backward_acs.metric)

    // alpha store
    `SAME(alpha_store_bank_q, u_alpha_store.bank_q)
    `SAME(alpha_store_reading_q, u_alpha_store.reading_q)
    `SAME(alpha_store_read_bank_q, u_alpha_store.read_bank_q)

    // LLR unit
    `SAME(llr_pair_valid_q, u_llr.pair_valid_q)
    `SAME(llr_difference_valid_q, u_llr.difference_valid_q)
    `SAME(llr_valid_q, u_llr.llr_valid)
    `SAME(llr_q, u_llr.llr)
  end

  for (genvar m = 0; m < 2; m++) begin : g_sram
    always_comb begin
      `SAME(sram_ce_q, u_alpha_store.g_macro[m].u_sram.ce_q)
      `SAME(sram_we_q, u_alpha_store.g_macro[m].u_sram.we_q)
      `SAME(sram_read_q, u_alpha_store.g_macro[m].u_sram.read_q)
      `SAME(sram_addr_q, u_alpha_store.g_macro[m].u_sram.addr_q)
      `SAME(sram_wdata_q, u_alpha_store.g_macro[m].u_sram.wdata_q)
      `SAME(sram_rdata, u_alpha_store.g_macro[m].u_sram.rdata)
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_entry
    always_comb begin
      `SAME(entry_q, u_reversal.g_entry[i].entry_q)
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_unit
    for (genvar i = 0; i < 4; i++) begin : g_pair
      always_comb begin
        `SAME(forward_pair_min_q, u_forward_acs.pair_min_q[u][i])
        `SAME(backward_pair_min_q, u_backward_acs.pair_min_q[u][i])
      end
    end
    always_comb begin
      `SAME(llr_pair_min_q, u_llr.pair_min_q[u])
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_difference
    always_comb begin
      `SAME(cost_difference_q, u_llr.cost_difference_q[k])
    end
  end

  // --------------------------------------------------------------------------
  // Lane relation
  // --------------------------------------------------------------------------

  // A 2.1 distance is 2.0's with any magnitude of 32 or more held as the
  // code of 32. 2.0 never holds the code 7'h7f (a distance of -64), whose
  // quarter square overflows. Quarter squares agree up to 256, beyond which
  // every metric saturates.
  function automatic logic [5:0] narrowed(input logic [6:0] distance);
    return distance[5] ? 6'h3f : {distance[6], distance[4:0]};
  endfunction

  function automatic logic distances_match(input logic [6:0] wide, input logic [5:0] narrow);
    return wide != 7'h7f && narrow == narrowed(wide);
  endfunction

  function automatic logic squares_match(input logic [9:0] wide, input logic [8:0] narrow);
    return (wide >= 10'd256 ? 10'd256 : wide) == (narrow >= 9'd256 ? 10'd256 : 10'(narrow));
  endfunction

`define LANE_ENTRY(name, lane, side, index) \
    `RELATE(name``_``side``_distance, \
            distances_match(base.lane.distance_``side``_q[index], narrow.lane.distance_``side``_q[index])) \
    `RELATE(name``_``side``_square, \
            squares_match(base.lane.square_``side``_q[index], narrow.lane.square_``side``_q[index]))

  for (genvar i = 0; i < 16; i++) begin : g_outer
    always_comb begin
      `LANE_ENTRY(forward, u_forward_bm, upper, i)
      `LANE_ENTRY(forward, u_forward_bm, lower, i)
      `LANE_ENTRY(backward, u_backward_bm, upper, i)
      `LANE_ENTRY(backward, u_backward_bm, lower, i)
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_own
    always_comb begin
      `LANE_ENTRY(forward, u_forward_bm, own, i)
      `LANE_ENTRY(backward, u_backward_bm, own, i)
    end
  end

endmodule
