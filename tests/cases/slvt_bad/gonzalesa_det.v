// ----------------------------------------------------------------------------
// gonzalesa_det.v
// Netlist with SLVT over the limit, in four units
// ----------------------------------------------------------------------------

// The NAND and the buffer carry no hierarchical name and take their units
// from the flops beside them. The tie cell touches no named cell.
module gd_lane (a, y);
  input a;
  output y;
  wire n;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n));
  INVx1_ASAP7_75t_SL u_second (.A(n), .Y(y));
endmodule

module gonzalesa_det (clk, d, q);
  input clk;
  input [1:0] d;
  output [2:0] q;
  wire _001_, _002_, _003_, _004_, _005_;

  DFFHQNx1_ASAP7_75t_SL \g_engine[0].u_engine.u_forward_bm.metric_q[0]$_DFF_P_  (.CLK(clk), .D(_001_), .QN(_002_));
  NAND2xp5_ASAP7_75t_SL _100_ (.A(_002_), .B(d[0]), .Y(_001_));
  DFFHQNx1_ASAP7_75t_L \g_engine[1].u_engine.u_backward_bm.metric_q[0]$_DFF_P_  (.CLK(clk), .D(d[0]), .QN(_005_));
  DFFHQNx1_ASAP7_75t_L \u_output.g_entry[2].data_q[1]$_DFF_P_  (.CLK(clk), .D(d[1]), .QN(_003_));
  BUFx2_ASAP7_75t_SL rebuffer7 (.A(_003_), .Y(q[0]));
  gd_lane \u_regs.u_lane  (.a(d[1]), .y(q[1]));
  TIEHIx1_ASAP7_75t_L _200_ (.H(_004_));
  TAPCELL_ASAP7_75t_L PHY_1 ();
  assign q[2] = _004_;
endmodule
