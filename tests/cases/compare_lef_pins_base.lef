VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mahogany_tgp
  FOREIGN mahogany_tgp 0 0 ;
  CLASS BLOCK ;
  SIZE 220.158 BY 149.04 ;
  PIN axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.074 49.584 220.158 49.608 ;
    END
  END axis_tdata[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.064 148.956 110.088 149.04 ;
    END
  END clk
  PIN retry_ready[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.512 0.084 34.536 ;
    END
  END retry_ready[0]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.144 148.956 108.168 149.04 ;
    END
  END ring_in_valid
  PIN sym_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.272 0.084 4.296 ;
    END
  END sym_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.762 0 2.362 149.04 ;
    END
    PORT
      LAYER M9 ;
        RECT  7.012 0 8.612 149.04 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.887 0 5.487 149.04 ;
    END
    PORT
      LAYER M9 ;
        RECT  10.137 0 11.737 149.04 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 220.158 149.04 ;
    LAYER M8 ;
     RECT  0 0 220.158 149.04 ;
  END
END mahogany_tgp

END LIBRARY
