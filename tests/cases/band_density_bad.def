# ============================================================================
# band_density_bad.def : one pair of each macro, east band overfull
# ============================================================================
# Faults: nine BUFx24 cells fill the east band to 70%. The filler and decap
# in the west band must not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marjoram_ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106000 46000 ) ;

ROW ROW_0 asap7sc7p5t 1080 540 FS DO 1920 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 N DO 1920 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1080 FS DO 1920 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1350 N DO 1920 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1620 FS DO 1920 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 1890 N DO 1920 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2160 FS DO 1920 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2430 N DO 1920 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 2700 FS DO 1920 BY 1 STEP 54 0 ;

COMPONENTS 21 ;
    - sig_macro_0 fakeram7_256x32 + FIXED ( 10000 2160 ) FN + HALO 2000 1000 2000 1000 ;
    - sig_macro_1 fakeram7_256x32 + FIXED ( 28360 2160 ) N + HALO 2000 1000 2000 1000 ;
    - target_macro_0 fakeram7_128x64 + FIXED ( 55000 2160 ) FN + HALO 2000 1000 2000 1000 ;
    - target_macro_1 fakeram7_128x64 + FIXED ( 83720 2160 ) N + HALO 2000 1000 2000 1000 ;
    - west_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
    - west_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
    - west_filler FILLERxp5_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - west_decap DECAPx10_ASAP7_75t_R + PLACED ( 4860 2160 ) FS ;
    - channel_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 21060 540 ) FS ;
    - centre_inverter INVx13_ASAP7_75t_R + PLACED ( 40500 810 ) N ;
    - centre_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 1350 ) N ;
    - target_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 75060 540 ) FS ;
    - east_buffer_0 BUFx24_ASAP7_75t_R + PLACED ( 102600 540 ) FS ;
    - east_buffer_1 BUFx24_ASAP7_75t_R + PLACED ( 102600 810 ) N ;
    - east_buffer_2 BUFx24_ASAP7_75t_R + PLACED ( 102600 1080 ) FS ;
    - east_buffer_3 BUFx24_ASAP7_75t_R + PLACED ( 102600 1350 ) N ;
    - east_buffer_4 BUFx24_ASAP7_75t_R + PLACED ( 102600 1620 ) FS ;
    - east_buffer_5 BUFx24_ASAP7_75t_R + PLACED ( 102600 1890 ) N ;
    - east_buffer_6 BUFx24_ASAP7_75t_R + PLACED ( 102600 2160 ) FS ;
    - east_buffer_7 BUFx24_ASAP7_75t_R + PLACED ( 102600 2430 ) N ;
    - east_buffer_8 BUFx24_ASAP7_75t_R + PLACED ( 102600 2700 ) FS ;
END COMPONENTS

BLOCKAGES 1 ;
    - PLACEMENT RECT ( 44000 540 ) ( 47000 2970 ) ;
END BLOCKAGES

END DESIGN
