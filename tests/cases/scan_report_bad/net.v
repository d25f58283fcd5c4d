// Scan report case: chain 3 fed from scan_in[4], one unchained flop
module gonzalesa_det (clk, pclk, rst_n, scan_en, d_in, scan_in, scan_out);
 input clk;
 input pclk;
 input rst_n;
 input scan_en;
 input d_in;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire rst_n_inverted;
 wire stage1_n;
 wire stage1;
 wire stage2_n;
 wire orphan_n;

 SDFHx1_ASAP7_75t_L \u_core.chain_q[0]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[1]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[2]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[3]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[4]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[4]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[5]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[5]),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[6]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[6]),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[7]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[7]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[8]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[8]),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[9]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[9]),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[10]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[10]),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[11]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[11]),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[12]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[12]),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[13]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[13]),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[14]$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(scan_out[14]),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L \u_core.chain_q[15]$_DFF_P_  (.CLK(pclk),
    .D(d_in),
    .QN(scan_out[15]),
    .SE(scan_en),
    .SI(scan_in[15]));
 INVx1_ASAP7_75t_L _000001_ (.A(rst_n),
    .Y(rst_n_inverted));
 DFFHQNx1_ASAP7_75t_L \u_core_reset.stage1$_DFF_P_  (.CLK(clk),
    .D(rst_n_inverted),
    .QN(stage1_n));
 INVx1_ASAP7_75t_L _000002_ (.A(stage1_n),
    .Y(stage1));
 DFFHQNx1_ASAP7_75t_L \u_core_reset.stage2$_DFF_P_  (.CLK(clk),
    .D(stage1),
    .QN(stage2_n));
 DFFHQNx1_ASAP7_75t_L \u_core.orphan_q$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(orphan_n));
endmodule
