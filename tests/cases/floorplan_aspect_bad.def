# ============================================================================
# floorplan_aspect_bad.def : empty die of the old 1.46:1 outline
# ============================================================================
# Faults: aspect 1.46, and nothing placed (no cells, macros, keep-out or
# supply grid).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marjoram_ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 272160 186300 ) ;
END DESIGN
