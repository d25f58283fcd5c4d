# ----------------------------------------------------------------------------
# gonzalesa_det.lef
# Abstract with misplaced pins and a shifted M7 band
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gonzalesa_det
  FOREIGN gonzalesa_det 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.8 0 4.824 0.084 ;
    END
  END clk
  PIN llr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 6 20 6.024 ;
    END
  END llr_data[0]
  PIN llr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 5 20 5.024 ;
    END
  END llr_data[1]
  PIN llr_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 7 20 7.024 ;
    END
  END llr_ready
  PIN llr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.976 8 20 8.084 ;
    END
  END llr_valid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.6 0 9.624 0.084 ;
    END
  END pclk
  PIN prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 0 12.024 0.084 ;
    END
  END prdata[0]
  PIN psel
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11 0 11.024 0.084 ;
    END
  END psel
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5 0.084 5.024 ;
    END
  END smp_data[0]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6 0.084 6.024 ;
    END
  END smp_data[1]
  PIN smp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 9 20 9.024 ;
    END
  END smp_ready
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8 0.084 8.024 ;
    END
  END smp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0.5 4 9.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  12 0.5 14 9.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER M8 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 10 10 ;
    LAYER M4 ;
     RECT  0.2 0 19.8 10 ;
     RECT  0 0 0.2 4.8 ;
     RECT  19.8 0 20 4.8 ;
     RECT  0 9.2 0.2 10 ;
     RECT  19.8 9.2 20 10 ;
    LAYER M5 ;
     RECT  0 0.2 20 10 ;
    LAYER M7 ;
     RECT  0 0 5 10 ;
     RECT  7 0 20 10 ;
    LAYER M9 ;
     RECT  0 0 20 0.3 ;
     RECT  0 9.7 20 10 ;
     RECT  0 0.3 1.8 9.7 ;
     RECT  4.2 0.3 11.8 9.7 ;
     RECT  14.2 0.3 20 9.7 ;
  END
END gonzalesa_det
END LIBRARY
