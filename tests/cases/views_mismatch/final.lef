VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO retimer
  FOREIGN retimer 0 0 ;
  CLASS BLOCK ;
  SIZE 20.25 BY 13.5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 0 4.536 0.5 ;
    END
  END clk
  PIN in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.5 2.024 ;
    END
  END in_tdata[0]
  PIN in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.384 0.5 2.408 ;
    END
  END in_tdata[1]
  PIN in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.152 0.5 3.176 ;
    END
  END in_tdata[2]
  PIN in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.768 0.5 2.792 ;
    END
  END in_tdata[3]
  PIN in_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.92 0.5 3.944 ;
    END
  END in_tready
  PIN in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.536 0.5 3.56 ;
    END
  END in_tvalid
  PIN out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.625 8 10.125 8.024 ;
    END
  END out_tdata[0]
  PIN out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.625 8.384 10.125 8.408 ;
    END
  END out_tdata[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.896 0 4.92 0.5 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.736 0 8.76 0.5 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 2 3.6 6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 2 7.6 6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.216 0.27 20.034 13.23 ;
    LAYER Pad ;
     RECT  10.125 6.75 20.25 13.5 ;
  END
END retimer
END LIBRARY
