// ----------------------------------------------------------------------------
// gonzalesa_det.v
// Stand-in top netlist with a synchronizer on chain 13
// ----------------------------------------------------------------------------

// Chain c of 0 to 11 runs through a top flop, engine c / 4's chain c % 4 and
// a second top flop. Chains 12 to 15 hold three top flops each, chain 15 on
// pclk. The second and third flops of chain 13 synchronize the first pclk
// flop of chain 15 into clk. The functional outputs are left undriven.
module gonzalesa_det(clk, rst_n, pclk, presetn, smp_valid, smp_ready, smp_data, llr_valid, llr_ready, llr_data, psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input smp_valid;
  output smp_ready;
  input [71:0] smp_data;
  output llr_valid;
  input llr_ready;
  output [59:0] llr_data;
  input psel;
  input penable;
  input pwrite;
  input [11:0] paddr;
  input [31:0] pwdata;
  output [31:0] prdata;
  output pready;
  output pslverr;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire scan_en_buf;
  wire head_0;
  wire into_0;
  wire from_0;
  wire tail_0;
  wire head_1;
  wire into_1;
  wire from_1;
  wire tail_1;
  wire head_2;
  wire into_2;
  wire from_2;
  wire tail_2;
  wire head_3;
  wire into_3;
  wire from_3;
  wire tail_3;
  wire head_4;
  wire into_4;
  wire from_4;
  wire tail_4;
  wire head_5;
  wire into_5;
  wire from_5;
  wire tail_5;
  wire head_6;
  wire into_6;
  wire from_6;
  wire tail_6;
  wire head_7;
  wire into_7;
  wire from_7;
  wire tail_7;
  wire head_8;
  wire into_8;
  wire from_8;
  wire tail_8;
  wire head_9;
  wire into_9;
  wire from_9;
  wire tail_9;
  wire head_10;
  wire into_10;
  wire from_10;
  wire tail_10;
  wire head_11;
  wire into_11;
  wire from_11;
  wire tail_11;
  wire head_12;
  wire q_12_0;
  wire q_12_1;
  wire q_12_2;
  wire head_13;
  wire q_13_0;
  wire q_13_1;
  wire q_13_2;
  wire head_14;
  wire q_14_0;
  wire q_14_1;
  wire q_14_2;
  wire head_15;
  wire q_15_0;
  wire q_15_1;
  wire q_15_2;

  BUFx2_ASAP7_75t_L input0 (.A(scan_en), .Y(scan_en_buf));

  BUFx2_ASAP7_75t_L input_chain0 (.A(scan_in[0]), .Y(head_0));
  SDFHx1_ASAP7_75t_L chain0_before (.CLK(clk), .D(1'b0), .QN(into_0), .SE(scan_en_buf), .SI(head_0));
  BUFx2_ASAP7_75t_L input_chain1 (.A(scan_in[1]), .Y(head_1));
  SDFHx1_ASAP7_75t_L chain1_before (.CLK(clk), .D(1'b0), .QN(into_1), .SE(scan_en_buf), .SI(head_1));
  BUFx2_ASAP7_75t_L input_chain2 (.A(scan_in[2]), .Y(head_2));
  SDFHx1_ASAP7_75t_L chain2_before (.CLK(clk), .D(1'b0), .QN(into_2), .SE(scan_en_buf), .SI(head_2));
  BUFx2_ASAP7_75t_L input_chain3 (.A(scan_in[3]), .Y(head_3));
  SDFHx1_ASAP7_75t_L chain3_before (.CLK(clk), .D(1'b0), .QN(into_3), .SE(scan_en_buf), .SI(head_3));
  gd_engine \g_engine[0].u_engine  (.clk(clk), .scan_en(scan_en_buf), .scan_in({into_3, into_2, into_1, into_0}),
    .scan_out({from_3, from_2, from_1, from_0}));
  SDFHx1_ASAP7_75t_L chain0_after (.CLK(clk), .D(1'b0), .QN(tail_0), .SE(scan_en_buf), .SI(from_0));
  BUFx2_ASAP7_75t_L output_chain0 (.A(tail_0), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain1_after (.CLK(clk), .D(1'b0), .QN(tail_1), .SE(scan_en_buf), .SI(from_1));
  BUFx2_ASAP7_75t_L output_chain1 (.A(tail_1), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_L chain2_after (.CLK(clk), .D(1'b0), .QN(tail_2), .SE(scan_en_buf), .SI(from_2));
  BUFx2_ASAP7_75t_L output_chain2 (.A(tail_2), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_L chain3_after (.CLK(clk), .D(1'b0), .QN(tail_3), .SE(scan_en_buf), .SI(from_3));
  BUFx2_ASAP7_75t_L output_chain3 (.A(tail_3), .Y(scan_out[3]));

  BUFx2_ASAP7_75t_L input_chain4 (.A(scan_in[4]), .Y(head_4));
  SDFHx1_ASAP7_75t_L chain4_before (.CLK(clk), .D(1'b0), .QN(into_4), .SE(scan_en_buf), .SI(head_4));
  BUFx2_ASAP7_75t_L input_chain5 (.A(scan_in[5]), .Y(head_5));
  SDFHx1_ASAP7_75t_L chain5_before (.CLK(clk), .D(1'b0), .QN(into_5), .SE(scan_en_buf), .SI(head_5));
  BUFx2_ASAP7_75t_L input_chain6 (.A(scan_in[6]), .Y(head_6));
  SDFHx1_ASAP7_75t_L chain6_before (.CLK(clk), .D(1'b0), .QN(into_6), .SE(scan_en_buf), .SI(head_6));
  BUFx2_ASAP7_75t_L input_chain7 (.A(scan_in[7]), .Y(head_7));
  SDFHx1_ASAP7_75t_L chain7_before (.CLK(clk), .D(1'b0), .QN(into_7), .SE(scan_en_buf), .SI(head_7));
  gd_engine \g_engine[1].u_engine  (.clk(clk), .scan_en(scan_en_buf), .scan_in({into_7, into_6, into_5, into_4}),
    .scan_out({from_7, from_6, from_5, from_4}));
  SDFHx1_ASAP7_75t_L chain4_after (.CLK(clk), .D(1'b0), .QN(tail_4), .SE(scan_en_buf), .SI(from_4));
  BUFx2_ASAP7_75t_L output_chain4 (.A(tail_4), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_L chain5_after (.CLK(clk), .D(1'b0), .QN(tail_5), .SE(scan_en_buf), .SI(from_5));
  BUFx2_ASAP7_75t_L output_chain5 (.A(tail_5), .Y(scan_out[5]));
  SDFHx1_ASAP7_75t_L chain6_after (.CLK(clk), .D(1'b0), .QN(tail_6), .SE(scan_en_buf), .SI(from_6));
  BUFx2_ASAP7_75t_L output_chain6 (.A(tail_6), .Y(scan_out[6]));
  SDFHx1_ASAP7_75t_L chain7_after (.CLK(clk), .D(1'b0), .QN(tail_7), .SE(scan_en_buf), .SI(from_7));
  BUFx2_ASAP7_75t_L output_chain7 (.A(tail_7), .Y(scan_out[7]));

  BUFx2_ASAP7_75t_L input_chain8 (.A(scan_in[8]), .Y(head_8));
  SDFHx1_ASAP7_75t_L chain8_before (.CLK(clk), .D(1'b0), .QN(into_8), .SE(scan_en_buf), .SI(head_8));
  BUFx2_ASAP7_75t_L input_chain9 (.A(scan_in[9]), .Y(head_9));
  SDFHx1_ASAP7_75t_L chain9_before (.CLK(clk), .D(1'b0), .QN(into_9), .SE(scan_en_buf), .SI(head_9));
  BUFx2_ASAP7_75t_L input_chain10 (.A(scan_in[10]), .Y(head_10));
  SDFHx1_ASAP7_75t_L chain10_before (.CLK(clk), .D(1'b0), .QN(into_10), .SE(scan_en_buf), .SI(head_10));
  BUFx2_ASAP7_75t_L input_chain11 (.A(scan_in[11]), .Y(head_11));
  SDFHx1_ASAP7_75t_L chain11_before (.CLK(clk), .D(1'b0), .QN(into_11), .SE(scan_en_buf), .SI(head_11));
  gd_engine \g_engine[2].u_engine  (.clk(clk), .scan_en(scan_en_buf), .scan_in({into_11, into_10, into_9, into_8}),
    .scan_out({from_11, from_10, from_9, from_8}));
  SDFHx1_ASAP7_75t_L chain8_after (.CLK(clk), .D(1'b0), .QN(tail_8), .SE(scan_en_buf), .SI(from_8));
  BUFx2_ASAP7_75t_L output_chain8 (.A(tail_8), .Y(scan_out[8]));
  SDFHx1_ASAP7_75t_L chain9_after (.CLK(clk), .D(1'b0), .QN(tail_9), .SE(scan_en_buf), .SI(from_9));
  BUFx2_ASAP7_75t_L output_chain9 (.A(tail_9), .Y(scan_out[9]));
  SDFHx1_ASAP7_75t_L chain10_after (.CLK(clk), .D(1'b0), .QN(tail_10), .SE(scan_en_buf), .SI(from_10));
  BUFx2_ASAP7_75t_L output_chain10 (.A(tail_10), .Y(scan_out[10]));
  SDFHx1_ASAP7_75t_L chain11_after (.CLK(clk), .D(1'b0), .QN(tail_11), .SE(scan_en_buf), .SI(from_11));
  BUFx2_ASAP7_75t_L output_chain11 (.A(tail_11), .Y(scan_out[11]));

  BUFx2_ASAP7_75t_L input_chain12 (.A(scan_in[12]), .Y(head_12));
  SDFHx1_ASAP7_75t_L chain12_flop0 (.CLK(clk), .D(1'b0), .QN(q_12_0), .SE(scan_en_buf), .SI(head_12));
  SDFHx1_ASAP7_75t_L chain12_flop1 (.CLK(clk), .D(1'b0), .QN(q_12_1), .SE(scan_en_buf), .SI(q_12_0));
  SDFHx1_ASAP7_75t_L chain12_flop2 (.CLK(clk), .D(1'b0), .QN(q_12_2), .SE(scan_en_buf), .SI(q_12_1));
  BUFx2_ASAP7_75t_L output_chain12 (.A(q_12_2), .Y(scan_out[12]));

  BUFx2_ASAP7_75t_L input_chain13 (.A(scan_in[13]), .Y(head_13));
  SDFHx1_ASAP7_75t_L chain13_flop0 (.CLK(clk), .D(1'b0), .QN(q_13_0), .SE(scan_en_buf), .SI(head_13));
  SDFHx1_ASAP7_75t_L chain13_flop1 (.CLK(clk), .D(q_15_0), .QN(q_13_1), .SE(scan_en_buf), .SI(q_13_0));
  SDFHx1_ASAP7_75t_L chain13_flop2 (.CLK(clk), .D(q_13_1), .QN(q_13_2), .SE(scan_en_buf), .SI(q_13_1));
  BUFx2_ASAP7_75t_L output_chain13 (.A(q_13_2), .Y(scan_out[13]));

  BUFx2_ASAP7_75t_L input_chain14 (.A(scan_in[14]), .Y(head_14));
  SDFHx1_ASAP7_75t_L chain14_flop0 (.CLK(clk), .D(1'b0), .QN(q_14_0), .SE(scan_en_buf), .SI(head_14));
  SDFHx1_ASAP7_75t_L chain14_flop1 (.CLK(clk), .D(1'b0), .QN(q_14_1), .SE(scan_en_buf), .SI(q_14_0));
  SDFHx1_ASAP7_75t_L chain14_flop2 (.CLK(clk), .D(1'b0), .QN(q_14_2), .SE(scan_en_buf), .SI(q_14_1));
  BUFx2_ASAP7_75t_L output_chain14 (.A(q_14_2), .Y(scan_out[14]));

  BUFx2_ASAP7_75t_L input_chain15 (.A(scan_in[15]), .Y(head_15));
  SDFHx1_ASAP7_75t_L chain15_flop0 (.CLK(pclk), .D(1'b0), .QN(q_15_0), .SE(scan_en_buf), .SI(head_15));
  SDFHx1_ASAP7_75t_L chain15_flop1 (.CLK(pclk), .D(1'b0), .QN(q_15_1), .SE(scan_en_buf), .SI(q_15_0));
  SDFHx1_ASAP7_75t_L chain15_flop2 (.CLK(pclk), .D(1'b0), .QN(q_15_2), .SE(scan_en_buf), .SI(q_15_1));
  BUFx2_ASAP7_75t_L output_chain15 (.A(q_15_2), .Y(scan_out[15]));

endmodule
