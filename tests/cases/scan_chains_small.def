# ============================================================================
# scan_chains_small.def : sixteen two-flop chains, stitched in order
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marjoram_ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 32 ;
    - first_0 SDFHx1_ASAP7_75t_R ;
    - second_0 SDFHx1_ASAP7_75t_R ;
    - first_1 SDFHx1_ASAP7_75t_R ;
    - second_1 SDFHx1_ASAP7_75t_R ;
    - first_2 SDFHx1_ASAP7_75t_R ;
    - second_2 SDFHx1_ASAP7_75t_R ;
    - first_3 SDFHx1_ASAP7_75t_R ;
    - second_3 SDFHx1_ASAP7_75t_R ;
    - first_4 SDFHx1_ASAP7_75t_R ;
    - second_4 SDFHx1_ASAP7_75t_R ;
    - first_5 SDFHx1_ASAP7_75t_R ;
    - second_5 SDFHx1_ASAP7_75t_R ;
    - first_6 SDFHx1_ASAP7_75t_R ;
    - second_6 SDFHx1_ASAP7_75t_R ;
    - first_7 SDFHx1_ASAP7_75t_R ;
    - second_7 SDFHx1_ASAP7_75t_R ;
    - first_8 SDFHx1_ASAP7_75t_R ;
    - second_8 SDFHx1_ASAP7_75t_R ;
    - first_9 SDFHx1_ASAP7_75t_R ;
    - second_9 SDFHx1_ASAP7_75t_R ;
    - first_10 SDFHx1_ASAP7_75t_R ;
    - second_10 SDFHx1_ASAP7_75t_R ;
    - first_11 SDFHx1_ASAP7_75t_R ;
    - second_11 SDFHx1_ASAP7_75t_R ;
    - first_12 SDFHx1_ASAP7_75t_R ;
    - second_12 SDFHx1_ASAP7_75t_R ;
    - first_13 SDFHx1_ASAP7_75t_R ;
    - second_13 SDFHx1_ASAP7_75t_R ;
    - first_14 SDFHx1_ASAP7_75t_R ;
    - second_14 SDFHx1_ASAP7_75t_R ;
    - first_15 SDFHx1_ASAP7_75t_R ;
    - second_15 SDFHx1_ASAP7_75t_R ;
END COMPONENTS

PINS 34 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 50 ;
    - clk ( PIN clk ) ( first_0 CLK ) ( second_0 CLK ) ( first_1 CLK ) ( second_1 CLK ) ( first_2 CLK ) ( second_2 CLK ) ( first_3 CLK ) ( second_3 CLK ) ( first_4 CLK ) ( second_4 CLK ) ( first_5 CLK ) ( second_5 CLK ) ( first_6 CLK ) ( second_6 CLK ) ( first_7 CLK ) ( second_7 CLK ) ( first_8 CLK ) ( second_8 CLK ) ( first_9 CLK ) ( second_9 CLK ) ( first_10 CLK ) ( second_10 CLK ) ( first_11 CLK ) ( second_11 CLK ) ( first_12 CLK ) ( second_12 CLK ) ( first_13 CLK ) ( second_13 CLK ) ( first_14 CLK ) ( second_14 CLK ) ;
    - axi_clk ( PIN axi_clk ) ( first_15 CLK ) ( second_15 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_0 SI ) ;
    - hop[0] ( first_0 QN ) ( second_0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_0 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( first_1 SI ) ;
    - hop[1] ( first_1 QN ) ( second_1 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( second_1 QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( first_2 SI ) ;
    - hop[2] ( first_2 QN ) ( second_2 SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( second_2 QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( first_3 SI ) ;
    - hop[3] ( first_3 QN ) ( second_3 SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( second_3 QN ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( first_4 SI ) ;
    - hop[4] ( first_4 QN ) ( second_4 SI ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( second_4 QN ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( first_5 SI ) ;
    - hop[5] ( first_5 QN ) ( second_5 SI ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( second_5 QN ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( first_6 SI ) ;
    - hop[6] ( first_6 QN ) ( second_6 SI ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( second_6 QN ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( first_7 SI ) ;
    - hop[7] ( first_7 QN ) ( second_7 SI ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( second_7 QN ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( first_8 SI ) ;
    - hop[8] ( first_8 QN ) ( second_8 SI ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( second_8 QN ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( first_9 SI ) ;
    - hop[9] ( first_9 QN ) ( second_9 SI ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( second_9 QN ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( first_10 SI ) ;
    - hop[10] ( first_10 QN ) ( second_10 SI ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( second_10 QN ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( first_11 SI ) ;
    - hop[11] ( first_11 QN ) ( second_11 SI ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( second_11 QN ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( first_12 SI ) ;
    - hop[12] ( first_12 QN ) ( second_12 SI ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( second_12 QN ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( first_13 SI ) ;
    - hop[13] ( first_13 QN ) ( second_13 SI ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( second_13 QN ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( first_14 SI ) ;
    - hop[14] ( first_14 QN ) ( second_14 SI ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( second_14 QN ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( first_15 SI ) ;
    - hop[15] ( first_15 QN ) ( second_15 SI ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( second_15 QN ) ;
END NETS

END DESIGN
