// ----------------------------------------------------------------------------
// gonzalesa_det.v
// Port list with a sample bus one bit too wide
// ----------------------------------------------------------------------------
module gonzalesa_det (clk,
    llr_ready,
    llr_valid,
    pclk,
    psel,
    smp_ready,
    smp_valid,
    llr_data,
    prdata,
    smp_data);
 input clk;
 input llr_ready;
 output llr_valid;
 input pclk;
 input psel;
 output smp_ready;
 input smp_valid;
 output [1:0] llr_data;
 output [0:0] prdata;
 input [2:0] smp_data;

endmodule
