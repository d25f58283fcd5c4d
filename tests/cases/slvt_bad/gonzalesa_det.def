# ----------------------------------------------------------------------------
# gonzalesa_det.def
# Layout with SLVT over the limit, in four units
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gonzalesa_det ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 10 ;
    - g_engine\[0\].u_engine.u_forward_bm.metric_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - _100_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - g_engine\[1\].u_engine.u_backward_bm.metric_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_output.g_entry\[2\].data_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
    - u_regs.u_lane.u_first INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_regs.u_lane.u_second INVx1_ASAP7_75t_SL + PLACED ( 3456 1080 ) N ;
    - _200_ TIEHIx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - PHY_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1890 ) N ;
    - PHY_2 TAPCELL_ASAP7_75t_L + FIXED ( 1080 2160 ) FS ;
END COMPONENTS
NETS 10 ;
    - clk ( PIN clk ) ( g_engine\[0\].u_engine.u_forward_bm.metric_q\[0\]$_DFF_P_ CLK )
      ( g_engine\[1\].u_engine.u_backward_bm.metric_q\[0\]$_DFF_P_ CLK ) ( u_output.g_entry\[2\].data_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - d[0] ( PIN d[0] ) ( _100_ B ) ( g_engine\[1\].u_engine.u_backward_bm.metric_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - d[1] ( PIN d[1] ) ( u_output.g_entry\[2\].data_q\[1\]$_DFF_P_ D ) ( u_regs.u_lane.u_first A ) + USE SIGNAL ;
    - q[0] ( PIN q[0] ) ( rebuffer7 Y ) + USE SIGNAL ;
    - q[1] ( PIN q[1] ) ( u_regs.u_lane.u_second Y ) + USE SIGNAL ;
    - q[2] ( PIN q[2] ) ( _200_ H ) + USE SIGNAL ;
    - _001_ ( _100_ Y ) ( g_engine\[0\].u_engine.u_forward_bm.metric_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _002_ ( g_engine\[0\].u_engine.u_forward_bm.metric_q\[0\]$_DFF_P_ QN ) ( _100_ A ) + USE SIGNAL ;
    - _003_ ( u_output.g_entry\[2\].data_q\[1\]$_DFF_P_ QN ) ( rebuffer7 A ) + USE SIGNAL ;
    - u_regs.u_lane.n ( u_regs.u_lane.u_first Y ) ( u_regs.u_lane.u_second A ) + USE SIGNAL ;
END NETS
END DESIGN
