# ============================================================================
# layout.def : a routed layout's pins, one or two per edge
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marjoram_ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 266328 190350 ) ;

PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -93024 ) ( 272 93024 )
        + LAYER M7 ( -10512 -93024 ) ( -9968 93024 )
        + FIXED ( 259888 95175 ) N ;
    - bp_call_valid + NET bp_call_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 54876 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 134988 42 ) N ;
    - cmt_thread[0] + NET cmt_thread[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 266286 68124 ) N ;
    - cmt_thread[1] + NET cmt_thread[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 266286 68700 ) N ;
    - l1i_req0_valid + NET l1i_req0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 206604 190308 ) N ;
END PINS

END DESIGN
