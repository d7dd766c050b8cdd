# ============================================================================
# views_bad.lef : abstract with cmt_thread[1] one track too high
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO marjoram_ipf
  FOREIGN marjoram_ipf 0 0 ;
  CLASS BLOCK ;
  SIZE 266.328 BY 190.35 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  259.616 2.151 260.16 188.199 ;
        RECT  249.376 2.151 249.92 188.199 ;
    END
  END VDD
  PIN bp_call_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.084 54.888 ;
    END
  END bp_call_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.976 0 135 0.084 ;
    END
  END clk
  PIN cmt_thread[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.244 68.112 266.328 68.136 ;
    END
  END cmt_thread[0]
  PIN cmt_thread[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.244 69.264 266.328 69.288 ;
    END
  END cmt_thread[1]
  PIN l1i_req0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.592 190.266 206.616 190.35 ;
    END
  END l1i_req0_valid
  OBS
    LAYER M1 ;
     RECT  0 0 266.328 190.35 ;
    LAYER M2 ;
     RECT  0 0 266.328 190.35 ;
    LAYER M3 ;
     RECT  0 0 266.328 190.35 ;
    LAYER M4 ;
     RECT  0 0 266.328 190.35 ;
    LAYER M5 ;
     RECT  0 0 266.328 190.35 ;
    LAYER M6 ;
     RECT  0 0 266.328 190.35 ;
    LAYER M7 ;
     RECT  0 0 266.328 190.35 ;
  END
END marjoram_ipf

END LIBRARY
