VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO periconia_sfr
  FOREIGN periconia_sfr 0 0 ;
  CLASS BLOCK ;
  SIZE 21.6 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.8 0 10.824 0.084 ;
    END
  END clk
  PIN drain0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  21.516 9.348 21.6 9.372 ;
    END
  END drain0_valid
  PIN ingress0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.348 0.084 9.372 ;
    END
  END ingress0_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  6.4 0.48 8 12.48 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  13.6 0.48 15.2 12.48 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M2 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M3 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M4 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M5 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M6 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M7 ;
     RECT  0 0 21.6 10.8 ;
  END
END periconia_sfr
END LIBRARY
