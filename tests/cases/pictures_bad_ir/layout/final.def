# One macro on a small die, for the IR-drop picture's self-test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gonzalesa_det ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 1 ;
    - u_samples.g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
