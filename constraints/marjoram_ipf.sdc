# ============================================================================
# marjoram_ipf.sdc : sign-off constraints, modes func and shift
# ============================================================================
# Times in ps, capacitance in fF. Clocks, derates and port budgets are those
# of the flow's constraints, read below with this mode's periods.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------- mode

if {$mode eq "shift"} {
  set clk_period 10000
  set axi_period 10000

  # Shift mode: scan_mode at 1 selects the reset pins over the synchronizers.
  # scan_en stays free, because an ICG whose test enable is held at 1 passes
  # no clock edge in the timer and would leave every gated register untimed.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set clk_period 847
  set axi_period 1694

  # Functional mode: scan is off, so neither test pin toggles
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- clocks, derates and ports

source [file join [file dirname [info script]] marjoram_ipf_flow.sdc]
