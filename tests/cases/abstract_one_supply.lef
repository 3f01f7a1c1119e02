VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO luffa_omb
  FOREIGN luffa_omb 0 0 ;
  CLASS BLOCK ;
  SIZE 166.32 BY 246.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.28 0 80.304 0.084 ;
    END
  END clk
  PIN pwr_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  60.768 0 60.8 0.069 ;
    END
  END pwr_ack
  PIN VDD_SW
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  16.66 32 32.66 48 ;
    END
  END VDD_SW
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  41.66 57 57.66 73 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 166.32 246.24 ;
    LAYER M9 ;
     RECT  0 0 166.32 246.24 ;
  END
END luffa_omb

END LIBRARY
