# ============================================================================
# synth.tcl : gatesyn synthesis of marjoram_ipf at the slow corner
# ============================================================================
# Reads SYNTH_SOURCES, SYNTH_SDC, SYNTH_NETLIST, SYNTH_STAGES, SYNTH_THREADS
# and PLATFORM_DIR from the environment (tools.mk).

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# ---------------------------------------------------------------- libraries

# SS corner, LVT then RVT. The first library sets the time unit (ps), so the
# macros' typical views come last. SLVT is left out: LVT meets the clock and
# the specification caps SLVT at 25% of cells.
foreach vt {L R} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x32.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# ---------------------------------------------------------------- cells barred

# Flops without a scan twin (DFFHQx4 has Q, the scan flops only QN; the others
# have asynchronous pins or the falling edge), scan flops and clock gates
# (placed by the scan step and the RTL only), and the platform's weak cells.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ---------------------------------------------------------------- design

set_thread_count $::env(SYNTH_THREADS)

# Registers pair by name with the RTL, so that the RTL check and equivalence
# can follow them; constant and equal registers are kept as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top marjoram_ipf {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The reset synchronizers' scan bypass is instantiated kit cells, kept as
# written so that case analysis on scan_mode cuts rst_n from the logic
set_dont_touch {u_reset_clk u_reset_axi}

# ---------------------------------------------------------------- synthesis

# The inner stages guide the equivalence check of the layout's netlist
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
report_checks -path_count 5

write_netlist $::env(SYNTH_NETLIST)
