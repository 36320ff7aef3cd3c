VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN case_block 0 0 ;
  SIZE 4.32 BY 2.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 1.000 0.000 1.024 0.100 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.000 0.000 2.024 0.100 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 0.000 3.024 0.100 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.000 1.800 4.320 1.900 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 0.000 1.400 4.320 1.500 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 4.320 2.160 ;
    LAYER M2 ;
      RECT 0.000 0.000 4.320 2.160 ;
    LAYER M3 ;
      RECT 0.000 0.000 4.320 2.160 ;
  END
END case_block

END LIBRARY
