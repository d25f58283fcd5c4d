# ----------------------------------------------------------------------------
# routed.def
# Routed layout with one M7 band reserved
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gonzalesa_det ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 4000 0 ) ( 6000 10000 ) ;
    - PLACEMENT + SOFT RECT ( 1000 1000 ) ( 2000 2000 ) ;
END BLOCKAGES
END DESIGN
