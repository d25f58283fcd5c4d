// ----------------------------------------------------------------------------
// observe_tb.sv
// Engine of the RTL beside a mutated engine, at their ports
// ----------------------------------------------------------------------------

// Copy a is the RTL's engine (gd_engine), copy b the mutated copy (gm_engine).
// Both take the same inputs, driven as the sequencer drives them: run-cycles
// counted by cyc, the forward valid for whole periods, and resets with run
// low. The sequence is chosen so that mutants 16, 92 and 109 reach the LLR
// word:
//   - two forward periods, so that both read registers of the alpha store
//     hold words that the RTL read, then a null and an empty period;
//   - a reset whose first edge reads entry 52 of the reversal buffer, held
//     long enough for the word to reach the LLR register;
//   - another forward and backward, then a reset, one run-cycle and a
//     second reset, both short.
//
// Every cycle the ports are compared. The run ends with OBSERVE DIFFERENT
// when llr_value differed in some cycle and every difference had llr_valid
// at 0, OBSERVE SAME when no port ever differed, and OBSERVE ERROR when any
// other port, or the LLR word with its valid bit set, differed.

module observe_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         run = 1'b0;
  logic [5:0]   cyc = 6'd0;
  logic         fwd_valid = 1'b0;
  logic [17:0]  fwd_samples = '0;
  logic [3:0]   fwd_ibits = '0;
  logic [6:0]   fwd_tag = '0;
  logic [383:0] levels;

  logic        a_llr_valid, b_llr_valid;
  logic        a_llr_window, b_llr_window;
  logic [4:0]  a_llr_step, b_llr_step;
  logic [14:0] a_llr_value, b_llr_value;
  logic [6:0]  a_llr_tag, b_llr_tag;

  /* verilator lint_off PINCONNECTEMPTY */
  gd_engine a (
    .clk, .rst, .scan_en (1'b0), .scan_in (4'd0), .scan_out (), .run, .cyc, .fwd_valid, .fwd_samples,
    .fwd_ibits, .fwd_tag, .levels, .llr_shift (3'd0),
    .llr_valid (a_llr_valid), .llr_window (a_llr_window), .llr_step (a_llr_step),
    .llr_value (a_llr_value), .llr_tag (a_llr_tag)
  );

  gm_engine b (
    .clk, .rst, .scan_en (1'b0), .scan_in (4'd0), .scan_out (), .run, .cyc, .fwd_valid, .fwd_samples,
    .fwd_ibits, .fwd_tag, .levels, .llr_shift (3'd0),
    .llr_valid (b_llr_valid), .llr_window (b_llr_window), .llr_step (b_llr_step),
    .llr_value (b_llr_value), .llr_tag (b_llr_tag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Port comparison
  // --------------------------------------------------------------------------

  int value_differs = 0;
  int other_differs = 0;

  always @(posedge clk) begin
    if ({a_llr_valid, a_llr_window, a_llr_step, a_llr_tag} !== {b_llr_valid, b_llr_window, b_llr_step, b_llr_tag}
        || (a_llr_valid === 1'b1 && a_llr_value !== b_llr_value)) begin
      other_differs++;
      $display("time %0t: ports differ, valid %b/%b, value %h/%h", $time, a_llr_valid, b_llr_valid,
               a_llr_value, b_llr_value);
    end else if (a_llr_value !== b_llr_value) begin
      if (value_differs == 0) begin
        $display("time %0t: first llr_value difference, %h against %h, llr_valid %b", $time, a_llr_value,
                 b_llr_value, a_llr_valid);
      end
      value_differs++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge, and cyc steps after every run-cycle.
  task automatic step(input logic running, input logic valid);
    @(negedge clk);
    if (run && !rst) begin
      cyc = cyc + 6'd1;
    end
    rst         = 1'b0;
    run         = running;
    fwd_valid   = valid;
    fwd_samples = 18'($urandom);
    fwd_ibits   = 4'($urandom);
  endtask

  task automatic hold_reset(input int count);
    @(negedge clk);
    rst       = 1'b1;
    run       = 1'b0;
    cyc       = 6'd0;
    fwd_valid = 1'b0;
    repeat (count - 1) @(negedge clk);
  endtask

  // A start from idle runs the second half of a null period from cyc 32.
  task automatic start;
    @(negedge clk);
    rst       = 1'b0;
    run       = 1'b1;
    cyc       = 6'd32;
    fwd_valid = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < 12; i++) begin
      levels[32*i +: 32] = $urandom;
    end

    hold_reset(16);
    start();
    repeat (31) step(1'b1, 1'b0);
    repeat (2 * 64) step(1'b1, 1'b1);
    repeat (64) step(1'b1, 1'b0);

    // empty period up to the visit of entry 52, which the reset's first edge
    // reads
    step(1'b1, 1'b0);
    forever begin
      @(negedge clk);
      if (a.u_reversal.address == 6'd52) begin
        break;
      end
      cyc = cyc + 6'd1;
    end
    rst = 1'b1;
    run = 1'b0;
    cyc = 6'd0;
    repeat (15) @(negedge clk);

    // A forward and its backward leave the recursions away from the steady
    // growth that a long reset settles into, where one more update of the
    // backward metric would shift every state alike and leave the LLR word
    // as it was. Then one run-cycle between two short resets.
    start();
    repeat (31) step(1'b1, 1'b0);
    repeat (64) step(1'b1, 1'b1);
    repeat (80) step(1'b1, 1'b0);
    hold_reset(3);
    start();
    step(1'b0, 1'b0);
    hold_reset(3);
    repeat (4) step(1'b0, 1'b0);

    $display("llr_value differed in %0d cycles with llr_valid 0; other differences %0d", value_differs,
             other_differs);
    if (other_differs != 0) begin
      $display("OBSERVE ERROR");
    end else if (value_differs != 0) begin
      $display("OBSERVE DIFFERENT");
    end else begin
      $display("OBSERVE SAME");
    end
    $finish;
  end

endmodule
