VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kasai_msg
  FOREIGN kasai_msg 0 0 ;
  CLASS BLOCK ;
  SIZE 73.71 BY 351.27 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  64.16 351.23 65.76 351.27 ;
        RECT  64.16 0 65.76 0.04 ;
        RECT  64.16 0 65.76 351.27 ;
        RECT  53.36 351.23 54.96 351.27 ;
        RECT  53.36 0 54.96 0.04 ;
        RECT  53.36 0 54.96 351.27 ;
    END
    PORT
      LAYER M8 ;
        RECT  10.16 344.96 65.776 346.56 ;
        RECT  10.16 334.16 65.776 335.76 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  70.16 351.23 71.76 351.27 ;
        RECT  70.16 0 71.76 0.04 ;
        RECT  70.16 0 71.76 351.27 ;
    END
    PORT
      LAYER M8 ;
        RECT  5.36 340.16 71.76 341.76 ;
        RECT  5.36 329.36 71.76 330.96 ;
    END
  END VSS
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.888 351.186 33.912 351.27 ;
    END
  END core_clk
  PIN desc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 284.16 0.084 284.184 ;
    END
  END desc_data[0]
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 278.016 0.084 278.04 ;
    END
  END desc_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.968 351.186 31.992 351.27 ;
    END
  END irq
  PIN tx_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.626 96.48 73.71 96.504 ;
    END
  END tx_tready
  PIN tx_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.626 96.576 73.71 96.6 ;
    END
  END tx_tvalid
  OBS
    LAYER M1 ;
     RECT  2.16 2.151 71.55 349.119 ;
    LAYER M2 ;
     RECT  2.16 2.16 71.55 349.11 ;
  END
END kasai_msg
END LIBRARY
