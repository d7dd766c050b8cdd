# marjoram_ipf.limits.toml : specification limits of marjoram_ipf

kind = "block"
kit  = "asap7"

# ceiling at twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# all 40 macros counted as active
[power]
macro_mw.fakeram7_256x32 = 1.4
macro_mw.fakeram7_128x64 = 1.6

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.847
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.694
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------- ports

[[timing.port]]
name     = "bp_*"
modes    = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name     = "fdp_*"
modes    = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name     = "cmt_*"
modes    = ["func"]
input_ns = [0.0, 0.465]

[[timing.port]]
name      = "l1i_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.845]
output_ns = [0.0, 0.845]

# ---------------------------------------------------------------- throughput and latency

[[goal]]
figure = "bench_table_lost_slots"
max    = 0

[[goal]]
figure = "bench_table_busy_pct"
min    = 95

[[goal]]
figure = "bench_line_lost_slots"
max    = 0

[[goal]]
figure = "bench_line_busy_pct"
min    = 95

[[goal]]
figure = "bench_call_to_request_cycles"
max    = 9

# ---------------------------------------------------------------- outline

# die at 60% utilization at RTL freeze (272.160 x 186.300 um), with room for
# the same core reshaped to 1.40:1
[[goal]]
figure = "die_area_um2"
max    = 50760
