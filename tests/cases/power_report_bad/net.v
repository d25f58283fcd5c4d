// Power report case: one flop behind one buffer
module gonzalesa_det (clk, d_in, q_out);
 input clk;
 input d_in;
 output q_out;

 wire d_buffered;

 BUFx2_ASAP7_75t_L _000001_ (.A(d_in),
    .Y(d_buffered));
 DFFHQNx1_ASAP7_75t_L \u_writer.data_q$_DFF_P_  (.CLK(clk),
    .D(d_buffered),
    .QN(q_out));
endmodule
