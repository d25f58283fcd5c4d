// ----------------------------------------------------------------------------
// packer_pair.sv
// Two LLR packers whose LLR words agree only with their valid bit
// ----------------------------------------------------------------------------

// Copy a is the unit of the RTL (gd_llr_packer), copy b that of the proof's
// copy of the RTL (gm_llr_packer), the same unit unless a patch changes it.
// Both share every input but the LLR word, which is equal whenever the valid
// bit is set. This is the relation that the engine pair proofs give at an
// engine's outputs; the packer is the only unit that takes the word.
//
// Assertion: every output of the two copies is equal.

module packer_pair #(
  parameter int ENGINE      = 1,
  parameter int NUM_ENGINES = 2
) (
  input logic        clk,
  input logic        rst,
  input logic        run,
  input logic [2:0]  slot,
  input logic        llr_valid,
  input logic        llr_window,
  input logic [4:0]  llr_step,
  input logic [14:0] llr_value_a,
  input logic [14:0] llr_value_b,
  input logic [6:0]  llr_tag
);

  logic [11:0] a_req_hit, b_req_hit;
  logic [7:0]  a_req_addr [2];
  logic [7:0]  b_req_addr [2];
  logic [59:0] a_req_data [2];
  logic [59:0] b_req_data [2];
  logic        a_last_write, b_last_write;
  logic        a_last_write_half, b_last_write_half;
  logic        a_last_write_window, b_last_write_window;

  gd_llr_packer #(.ENGINE (ENGINE), .NUM_ENGINES (NUM_ENGINES)) a (
    .clk, .rst, .scan_en (1'b0), .run, .slot, .llr_valid, .llr_window, .llr_step,
    .llr_value (llr_value_a), .llr_tag,
    .req_hit (a_req_hit), .req_addr (a_req_addr), .req_data (a_req_data),
    .last_write (a_last_write), .last_write_half (a_last_write_half),
    .last_write_window (a_last_write_window)
  );

  gm_llr_packer #(.ENGINE (ENGINE), .NUM_ENGINES (NUM_ENGINES)) b (
    .clk, .rst, .scan_en (1'b0), .run, .slot, .llr_valid, .llr_window, .llr_step,
    .llr_value (llr_value_b), .llr_tag,
    .req_hit (b_req_hit), .req_addr (b_req_addr), .req_data (b_req_data),
    .last_write (b_last_write), .last_write_half (b_last_write_half),
    .last_write_window (b_last_write_window)
  );

  always_comb begin
    assume (!llr_valid || llr_value_a == llr_value_b);

    assert (a_req_hit == b_req_hit);
    assert (a_req_addr[0] == b_req_addr[0]);
    assert (a_req_addr[1] == b_req_addr[1]);
    assert (a_req_data[0] == b_req_data[0]);
    assert (a_req_data[1] == b_req_data[1]);
    assert (a_last_write == b_last_write);
    assert (a_last_write_half == b_last_write_half);
    assert (a_last_write_window == b_last_write_window);
  end

endmodule
