# ----------------------------------------------------------------------------
# gd_engine.lef
# Engine abstract with short pins under closed M3 and M5
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gd_engine
  FOREIGN gd_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 207.36 BY 53.46 ;
  PIN levels[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.984 0.084 10.008 ;
    END
  END levels[0]
  PIN levels[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 10.24 0.07 10.272 ;
    END
  END levels[1]
  PIN levels[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.32 0.084 10.344 ;
    END
  END levels[2]
  PIN levels[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 10.56 0.07 10.592 ;
    END
  END levels[3]
  OBS
    LAYER M1 ;
     RECT  0 0 207.36 53.46 ;
    LAYER M2 ;
     RECT  0 0 207.36 53.46 ;
    LAYER M3 ;
     RECT  0 0 207.36 53.46 ;
    LAYER M4 ;
     RECT  0 0 207.36 9.936 ;
     RECT  0.132 9.936 207.36 10.392 ;
     RECT  0 10.056 0.132 10.272 ;
     RECT  0 10.392 207.36 53.46 ;
    LAYER M5 ;
     RECT  0 0 207.36 53.46 ;
    LAYER M6 ;
     RECT  0 0 207.36 10.176 ;
     RECT  0.134 10.176 207.36 10.656 ;
     RECT  0 10.336 0.134 10.496 ;
     RECT  0 10.656 207.36 53.46 ;
    LAYER M7 ;
     RECT  0 0 207.36 53.46 ;
  END
END gd_engine

END LIBRARY
