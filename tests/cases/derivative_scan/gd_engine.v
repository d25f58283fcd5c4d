// ----------------------------------------------------------------------------
// gd_engine.v
// Stand-in engine netlist with four short chains
// ----------------------------------------------------------------------------

// Chain k holds k + 2 flops; chain 1 has an inverter between its first two.
module gd_engine(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire scan_en_buf;
  wire si_0;
  wire q_0_0;
  wire q_0_1;
  wire si_1;
  wire q_1_0;
  wire q_1_0_n;
  wire q_1_1;
  wire q_1_2;
  wire si_2;
  wire q_2_0;
  wire q_2_1;
  wire q_2_2;
  wire q_2_3;
  wire si_3;
  wire q_3_0;
  wire q_3_1;
  wire q_3_2;
  wire q_3_3;
  wire q_3_4;

  BUFx2_ASAP7_75t_L input0 (.A(scan_en), .Y(scan_en_buf));

  BUFx2_ASAP7_75t_L input_chain0 (.A(scan_in[0]), .Y(si_0));
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(1'b0), .QN(q_0_0), .SE(scan_en_buf), .SI(si_0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(1'b0), .QN(q_0_1), .SE(scan_en_buf), .SI(q_0_0));
  BUFx2_ASAP7_75t_L output_chain0 (.A(q_0_1), .Y(scan_out[0]));

  BUFx2_ASAP7_75t_L input_chain1 (.A(scan_in[1]), .Y(si_1));
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(1'b0), .QN(q_1_0), .SE(scan_en_buf), .SI(si_1));
  INVx1_ASAP7_75t_L chain1_inverter (.A(q_1_0), .Y(q_1_0_n));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(1'b0), .QN(q_1_1), .SE(scan_en_buf), .SI(q_1_0_n));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(1'b0), .QN(q_1_2), .SE(scan_en_buf), .SI(q_1_1));
  BUFx2_ASAP7_75t_L output_chain1 (.A(q_1_2), .Y(scan_out[1]));

  BUFx2_ASAP7_75t_L input_chain2 (.A(scan_in[2]), .Y(si_2));
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk), .D(1'b0), .QN(q_2_0), .SE(scan_en_buf), .SI(si_2));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk), .D(1'b0), .QN(q_2_1), .SE(scan_en_buf), .SI(q_2_0));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk), .D(1'b0), .QN(q_2_2), .SE(scan_en_buf), .SI(q_2_1));
  SDFHx1_ASAP7_75t_L chain2_flop3 (.CLK(clk), .D(1'b0), .QN(q_2_3), .SE(scan_en_buf), .SI(q_2_2));
  BUFx2_ASAP7_75t_L output_chain2 (.A(q_2_3), .Y(scan_out[2]));

  BUFx2_ASAP7_75t_L input_chain3 (.A(scan_in[3]), .Y(si_3));
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk), .D(1'b0), .QN(q_3_0), .SE(scan_en_buf), .SI(si_3));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk), .D(1'b0), .QN(q_3_1), .SE(scan_en_buf), .SI(q_3_0));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk), .D(1'b0), .QN(q_3_2), .SE(scan_en_buf), .SI(q_3_1));
  SDFHx1_ASAP7_75t_L chain3_flop3 (.CLK(clk), .D(1'b0), .QN(q_3_3), .SE(scan_en_buf), .SI(q_3_2));
  SDFHx1_ASAP7_75t_L chain3_flop4 (.CLK(clk), .D(1'b0), .QN(q_3_4), .SE(scan_en_buf), .SI(q_3_3));
  BUFx2_ASAP7_75t_L output_chain3 (.A(q_3_4), .Y(scan_out[3]));

endmodule
