VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gonzalesa_det ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 180000 ) ;
VIAS 2 ;
    - via6_7_test + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8_test + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 9  + ROWCOL 26 7  ;
END VIAS
COMPONENTS 3 ;
    - g_engine\[0\].u_engine gd_engine + FIXED ( 100000 0 ) N ;
    - g_engine\[1\].u_engine gd_engine + FIXED ( 100000 60000 ) N ;
    - g_engine\[2\].u_engine gd_engine + FIXED ( 100000 120000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 10000 ) ( 300000 * )
      NEW M7 0 + SHAPE STRIPE ( 102000 10000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 102000 40000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 102000 85000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 112000 10000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 112000 40000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 112000 85000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 112000 130000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 112000 160000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 102000 130000 ) via6_7_test
      ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 0 + SHAPE STRIPE ( 105000 10000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 105000 40000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 115000 10000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 115000 40000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 105000 70000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 105000 100000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 115000 70000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 115000 100000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 105000 130000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 105000 160000 ) via7_8_test
      NEW M7 0 + SHAPE STRIPE ( 115000 130000 ) via7_8_test
      NEW M8 2000 + SHAPE STRIPE ( 115000 150000 ) ( * 160000 ) via7_8_test
      ;
END SPECIALNETS
END DESIGN
