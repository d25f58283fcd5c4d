// Power levels case: two scan flops behind a clock buffer, with hold,
// port and scan-enable buffers
module gd_engine (clk, scan_en, scan_in, d_in, llr_value, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input d_in;
 output llr_value;
 output scan_out;

 wire clk_leaf;
 wire se_buffered;
 wire d_buffered;
 wire d_held;
 wire first_qn;
 wire first_inverted;
 wire si_held;
 wire second_qn;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_L scan_en_buffer_0_0 (.A(scan_en),
    .Y(se_buffered));
 BUFx2_ASAP7_75t_L input1 (.A(d_in),
    .Y(d_buffered));
 BUFx2_ASAP7_75t_L hold2 (.A(d_buffered),
    .Y(d_held));
 SDFHx1_ASAP7_75t_L \u_llr.first_q$_DFF_P_  (.CLK(clk_leaf),
    .D(d_held),
    .SE(se_buffered),
    .SI(scan_in),
    .QN(first_qn));
 INVx1_ASAP7_75t_L _4_ (.A(first_qn),
    .Y(first_inverted));
 BUFx2_ASAP7_75t_L hold3 (.A(first_qn),
    .Y(si_held));
 SDFHx1_ASAP7_75t_L \u_llr.second_q$_DFF_P_  (.CLK(clk_leaf),
    .D(first_inverted),
    .SE(se_buffered),
    .SI(si_held),
    .QN(second_qn));
 BUFx2_ASAP7_75t_L output5 (.A(second_qn),
    .Y(llr_value));
 BUFx2_ASAP7_75t_L output6 (.A(second_qn),
    .Y(scan_out));
endmodule
