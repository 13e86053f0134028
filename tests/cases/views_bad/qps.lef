VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO qps
  FOREIGN qps 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.688 0.084 2.712 ;
    END
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.728 0.084 1.752 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.716 2.688 10.8 2.712 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.2 0.5 3.8 4.9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 7.0 0.5 8.6 4.9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M2 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M3 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M4 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M9 ;
      RECT 0 0 10.8 5.4 ;
  END
END qps

END LIBRARY
