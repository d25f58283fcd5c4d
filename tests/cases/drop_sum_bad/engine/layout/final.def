VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gd_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 50000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -24800 ) ( 272 24800 )
        + LAYER M7 ( 9728 -24800 ) ( 10272 24800 )
        + FIXED ( 2000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -24800 ) ( 272 24800 )
        + LAYER M7 ( 9728 -24800 ) ( 10272 24800 )
        + FIXED ( 5000 25000 ) N ;
END PINS
END DESIGN
