# ============================================================================
# pdn.tcl : supply grid from followpins to the M7 supply pins
# ============================================================================
# The chip grid lands on the M7 straps where its M8 straps cross them, so M7
# carries the block's supply pins. M8 and M9 stay free for the chip.

# ---------------------------------------------------------------- supply nets

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- standard cell grid

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.24 -offset 1.024
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between the M6 and M7 straps at 78 nm cut pitch; the stock arrays
# stand 34 nm apart, under the deck's V6 spacing of 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------- macro grids

# M5 straps across each macro join its M4 supply rails. They start 1 um in
# from the macro's edge, clear of the signal pins on the channel side. The
# grid's halo is 1 um above and below, so that the core straps still reach
# the first rails past the macro's 2 um row halo.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram7_128x64} \
  -voltage_domains CORE -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
