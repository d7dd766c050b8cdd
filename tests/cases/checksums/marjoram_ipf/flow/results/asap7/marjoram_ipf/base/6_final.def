VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marjoram_ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 100000 ) ;
COMPONENTS 1 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 50000 ) E ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 140000 50000 ) W ;
END PINS
NETS 2 ;
    - data_in ( PIN data_in ) ( u_buffer A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
