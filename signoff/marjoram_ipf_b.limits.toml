# marjoram_ipf_b.limits.toml : specification limits of revision B

# the same targets as revision A
include = "signoff/marjoram_ipf.limits.toml"

# ---------------------------------------------------------------- outline

# east strip taken for the instruction TLB: the frozen netlist at 66%
# utilization, east edge near x = 248 um (243 um at 1.40:1 for revision A)
[[goal]]
figure = "die_area_um2"
max    = 46250
