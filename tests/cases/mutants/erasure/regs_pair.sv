// ----------------------------------------------------------------------------
// regs_pair.sv
// Release 1.1 control register pair, for mutant 30
// ----------------------------------------------------------------------------

// The register pair of mutant 30 on the erasure copy of the RTL. Copy a is
// the unit of that copy (gd_core_regs), copy b the mutated one
// (gm_core_regs). Both share every input. The reset, the sequencer's busy
// flag and the drained pulse come from flops of the block's clock, so they
// change only at its rising edge; the request inputs come from the APB side
// and may change at any time.
//
// Assertions: every output but the level table is equal, the erasure mask
// included, and the level tables differ only while the reset is up or the
// sequencer is idle, when no branch-metric lane takes a step. The
// assertions on the registers, the two erasure registers among them, make
// the relation inductive.

module regs_pair #(
  parameter int NUM_ENGINES = 2
) (
  input logic        clk,
  input logic        rst_d,
  input logic        seq_busy_d,
  input logic        block_drained_d,
  input logic        req,
  input logic        req_write,
  input logic [11:0] req_addr,
  input logic [31:0] req_wdata
);

  logic rst;
  logic seq_busy;
  logic block_drained;

  always_ff @(posedge clk) begin
    rst           <= rst_d;
    seq_busy      <= seq_busy_d;
    block_drained <= block_drained_d;
  end

  // Entry 56 loads in this cycle.
  logic load_56;

  assign load_56 = rst || (a.level_write && a.level_index == 6'd56);

  logic         a_ack, b_ack;
  logic         a_ack_err, b_ack_err;
  logic [31:0]  a_ack_rdata, b_ack_rdata;
  logic         a_core_rst, b_core_rst;
  logic         a_enable, b_enable;
  logic [2:0]   a_llr_shift, b_llr_shift;
  logic [383:0] a_levels, b_levels;
  logic         a_table_quiet, b_table_quiet;
  logic [11:0]  a_erase, b_erase;

  gd_core_regs #(.NUM_ENGINES (NUM_ENGINES)) a (
    .clk, .rst, .scan_en (1'b0), .req, .req_write, .req_addr, .req_wdata,
    .ack (a_ack), .ack_err (a_ack_err), .ack_rdata (a_ack_rdata), .core_rst (a_core_rst),
    .enable (a_enable), .llr_shift (a_llr_shift), .levels (a_levels),
    .table_quiet (a_table_quiet), .erase (a_erase), .seq_busy, .block_drained
  );

  gm_core_regs #(.NUM_ENGINES (NUM_ENGINES)) b (
    .clk, .rst, .scan_en (1'b0), .req, .req_write, .req_addr, .req_wdata,
    .ack (b_ack), .ack_err (b_ack_err), .ack_rdata (b_ack_rdata), .core_rst (b_core_rst),
    .enable (b_enable), .llr_shift (b_llr_shift), .levels (b_levels),
    .table_quiet (b_table_quiet), .erase (b_erase), .seq_busy, .block_drained
  );

  always_comb begin
    // Outputs
    assert (a_ack == b_ack);
    assert (a_ack_err == b_ack_err);
    assert (a_ack_rdata == b_ack_rdata);
    assert (a_core_rst == b_core_rst);
    assert (a_enable == b_enable);
    assert (a_llr_shift == b_llr_shift);
    assert (a_table_quiet == b_table_quiet);
    assert (a_erase == b_erase);
    assert (a_levels == b_levels || rst || !seq_busy);

    // Registers: all equal but entry 56, which differs only in a cycle that
    // loads it, from the falling edge at which the mutated entry takes the
    // new value to the rising edge at which the RTL's does.
    assert (a.u_req_sync.stage1 == b.u_req_sync.stage1);
    assert (a.u_req_sync.stage2 == b.u_req_sync.stage2);
    assert (a.guard_count == b.guard_count);
    assert (a.armed == b.armed);
    assert (a.pending == b.pending);
    assert (a.write_q == b.write_q);
    assert (a.addr_q == b.addr_q);
    assert (a.wdata_q == b.wdata_q);
    assert (a.drained_count == b.drained_count);
    assert (a.table_landed == b.table_landed);
    assert (a.erase_low == b.erase_low);
    assert (a.erase_high == b.erase_high);
    if (clk || !load_56) begin
      assert (a.g_level[56].entry == b.g_level[56].entry);
    end else begin
      assert (b.g_level[56].entry == a.level_next);
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_level
    if (i != 56) begin : g_other
      always_comb begin
        assert (a.g_level[i].entry == b.g_level[i].entry);
      end
    end
  end

endmodule
