# ============================================================================
# marjoram_ipf_flow.sdc : synthesis and layout constraints
# ============================================================================
# Times in ps, capacitance in fF. scan_en and scan_mode are left free, so that
# repair also sees the shift paths through the scan flops and clock gates.
# The sign-off modes set the periods and case analysis, then read this file.

# ---------------------------------------------------------------- clocks

# axi_clk is clk divided by two at the chip clock generator, with rising edges
# aligned, so paths between the two are timed as synchronous single-cycle paths.
if {![info exists clk_period]} {
  set clk_period 847
  set axi_period 1694
}
create_clock -name clk     -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- derates

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have typical views only, so they take 10% either way. Their
# setup and hold times both grow by 10%: the timer applies the late factor to
# a setup check and the early factor to a hold check.
set macros [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros
set_timing_derate -early -cell_check 1.10 $macros
set_timing_derate -late  -cell_check 1.10 $macros

# ---------------------------------------------------------------- drivers and loads

# Data inputs are driven as from a neighbour's BUFx2 output buffer. A stronger
# cell would hide the slew of the long wires from the predictor and commit stage.
set data_inputs [get_ports -filter "direction == input" {bp_* fdp_* cmt_* l1i_* s_axi_* rst_n axi_rst_n scan_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

# The chip clock spine ends in BUFx4 leaf drivers at each core.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]

# Each output sees a neighbour's buffer input and about 50 um of M4 to M5
# wire (0.19 fF/um), rounded up to 10 fF.
set_load 10 [all_outputs]

# ---------------------------------------------------------------- budgets against the mean clock arrival

source /opt/signoff/sdc.tcl
set at_clk     [at_mean_arrival clk]
set at_axi_clk [at_mean_arrival axi_clk]

# Predicted calls and fetch-directed requests
set west_inputs [get_ports {bp_* fdp_req_valid fdp_req_thread* fdp_req_line*}]
set_input_delay  {*}$at_clk -max 340 $west_inputs
set_input_delay  {*}$at_clk -min 0   $west_inputs

# Fetch-directed ready has no stated budget and is held to the input's 340 ps
set_output_delay {*}$at_clk -max 340 [get_ports fdp_req_ready]
set_output_delay {*}$at_clk -min 0   [get_ports fdp_req_ready]

# Commit records from the far neighbour
set_input_delay  {*}$at_clk -max 465 [get_ports cmt_*]
set_input_delay  {*}$at_clk -min 0   [get_ports cmt_*]

# L1I prefetch port
set_input_delay  {*}$at_clk -max 380 [get_ports {l1i_req0_ready l1i_req1_ready}]
set_input_delay  {*}$at_clk -min 0   [get_ports {l1i_req0_ready l1i_req1_ready}]
set_output_delay {*}$at_clk -max 380 [get_ports -filter "direction == output" l1i_*]
set_output_delay {*}$at_clk -min 0   [get_ports -filter "direction == output" l1i_*]

# AXI4-Lite on axi_clk
set_input_delay  {*}$at_axi_clk -max 845 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  {*}$at_axi_clk -min 0   [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$at_axi_clk -max 845 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$at_axi_clk -min 0   [get_ports -filter "direction == output" s_axi_*]

# Resets, at half the period of their own clock
set_input_delay  {*}$at_clk     -max [expr {$clk_period / 2.0}] [get_ports rst_n]
set_input_delay  {*}$at_clk     -min 0                          [get_ports rst_n]
set_input_delay  {*}$at_axi_clk -max [expr {$axi_period / 2.0}] [get_ports axi_rst_n]
set_input_delay  {*}$at_axi_clk -min 0                          [get_ports axi_rst_n]

# Scan ports, at half the period. Chain 15 holds the axi_clk registers, the
# others and the enables belong to clk.
set scan_clk_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$at_clk     -max [expr {$clk_period / 2.0}] $scan_clk_inputs
set_input_delay  {*}$at_clk     -min 0                          $scan_clk_inputs
set_output_delay {*}$at_clk     -max [expr {$clk_period / 2.0}] $scan_clk_outputs
set_output_delay {*}$at_clk     -min 0                          $scan_clk_outputs
set_input_delay  {*}$at_axi_clk -max [expr {$axi_period / 2.0}] [get_ports {scan_in[15]}]
set_input_delay  {*}$at_axi_clk -min 0                          [get_ports {scan_in[15]}]
set_output_delay {*}$at_axi_clk -max [expr {$axi_period / 2.0}] [get_ports {scan_out[15]}]
set_output_delay {*}$at_axi_clk -min 0                          [get_ports {scan_out[15]}]

# ---------------------------------------------------------------- flow only

# Time the test and reset ports at the shift period in the flow, where no
# mode is set. scan_en and scan_mode switch only in test, and with scan_mode
# free, rst_n and axi_rst_n reach every register and the handshake outputs
# through the synchronizer bypass, which also acts only in test. At 847 ps
# these paths could never meet their budget. Hold stays checked, and the
# sign-off modes time them without this bound. Revision A's chains start
# beside the south pins, so its scan inputs are short and take the same
# bound. Revision B keeps A's chains across a placement of its own, where
# the route from scan_in[7] missed its budget in mode func by 0.1 ps (R11),
# so there the scan inputs are timed at their budget.
if {![info exists mode]} {
  set relaxed_inputs [get_ports {scan_en scan_mode rst_n axi_rst_n}]
  if {![info exists ::env(PLAN_REVISION)] || $::env(PLAN_REVISION) ne "b"} {
    set relaxed_inputs [get_ports {scan_en scan_mode scan_in* rst_n axi_rst_n}]
  }
  set_max_delay 10000 -from $relaxed_inputs
}
