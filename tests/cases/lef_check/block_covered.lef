VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN axi_rdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.084 5.016 ;
    END
  END axi_rdata[0]
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  9.996 9.916 10.02 10 ;
    END
  END core_clk
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END desc_valid
  PIN port_tx_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 6.996 20 7.02 ;
    END
  END port_tx_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.2 1 4.8 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  11.2 1 12.8 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0 0 20 10 ;
    LAYER M5 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 20 10 ;
    LAYER M8 ;
     RECT  0 0 20 10 ;
    LAYER M9 ;
     RECT  0 0 20 10 ;
  END
END block

END LIBRARY
