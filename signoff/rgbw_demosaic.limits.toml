# ----------------------------------------------------------------------------
# rgbw_demosaic.limits.toml
# Sign-off limits of the RGBW demosaic block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size of the statement of work
cells = 30000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.47
uncertainty_ns = [0.05, 0.25]

# Divided by two from clk
[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 16.94
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Pixel input from the adjacent depacker
[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 3.4]

# Ready from the tone-mapping block across the die
[[timing.port]]
name     = "m_axis_tready"
modes    = ["func"]
input_ns = [0.0, 4.2]

# Pixel output to the tone-mapping block across the die
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 4.2]

# Register access
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 7.6]
output_ns = [0.0, 7.6]

# ----------------------------------------------------------------------------
# Throughput and latency from the sustained workload
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_latency_over_four_lines"
max    = 40

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze from 50% utilization at 3:2
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 3293063
max    = 3293064

[[goal]]
figure = "die_width_um"
min    = 2222.39
max    = 2222.41

[[goal]]
figure = "die_height_um"
min    = 1481.75
max    = 1481.77
