// ----------------------------------------------------------------------------
// lp_proof_lockstep.sv
// Release 2.0 engine in lockstep beside each 2.1 engine
// ----------------------------------------------------------------------------

// Bound into every gd_engine of the testbench's top. The 2.0 engine (its
// files under base_ names) takes the same inputs, and its outputs are
// compared at the middle of every clock cycle, from the first cycle with
// rst high on: llr_valid in every cycle, and llr_value, llr_window,
// llr_step and llr_tag where llr_valid is high.

module lp_proof_lockstep #(
  parameter int TAG_W = 7
) (
  input logic             clk,
  input logic             rst,
  input logic             scan_en,
  input logic [3:0]       scan_in,
  input logic             run,
  input logic [5:0]       cyc,
  input logic             fwd_valid,
  input logic [17:0]      fwd_samples,
  input logic [3:0]       fwd_ibits,
  input logic [TAG_W-1:0] fwd_tag,
  input logic [383:0]     levels,
  input logic [2:0]       llr_shift,
  input logic             llr_valid,
  input logic             llr_window,
  input logic [4:0]       llr_step,
  input logic [14:0]      llr_value,
  input logic [TAG_W-1:0] llr_tag
);

  localparam int Reported = 10;

  logic             base_valid;
  logic             base_window;
  logic [4:0]       base_step;
  logic [14:0]      base_value;
  logic [TAG_W-1:0] base_tag;

  /* verilator lint_off PINCONNECTEMPTY */
  base_engine #(
    .TAG_W (TAG_W)
  ) u_base (
    .clk, .rst, .scan_en, .scan_in, .scan_out (), .run, .cyc, .fwd_valid, .fwd_samples, .fwd_ibits, .fwd_tag,
    .levels, .llr_shift,
    .llr_valid  (base_valid),
    .llr_window (base_window),
    .llr_step   (base_step),
    .llr_value  (base_value),
    .llr_tag    (base_tag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  bit armed      = 1'b0;
  int cycles     = 0;
  int valid      = 0;
  int mismatches = 0;

  always @(negedge clk) begin
    if (rst === 1'b1) begin
      armed = 1'b1;
    end
    if (armed) begin
      cycles++;
      if (base_valid !== llr_valid
          || (llr_valid === 1'b1 && {base_value, base_window, base_step, base_tag}
                                    !== {llr_value, llr_window, llr_step, llr_tag})) begin
        mismatches++;
        if (mismatches <= Reported) begin
          $error("LOCKSTEP MISMATCH %m cycle %0d: 2.0 valid %b value %h window %b step %0d tag %h, 2.1 valid %b value %h window %b step %0d tag %h",
                 cycles, base_valid, base_value, base_window, base_step, base_tag,
                 llr_valid, llr_value, llr_window, llr_step, llr_tag);
        end
      end
      if (llr_valid === 1'b1) begin
        valid++;
      end
    end
  end

  final begin
    $display("LOCKSTEP %m cycles %0d valid %0d mismatches %0d", cycles, valid, mismatches);
  end

endmodule

bind gd_engine lp_proof_lockstep #(.TAG_W (TAG_W)) u_lockstep (.*);
