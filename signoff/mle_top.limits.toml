# ==============================================================================
# mle_top.limits.toml  Top sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 30000                            # ceiling, twice the planned 15,000 of its own

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The 3% rail limit holds at 1.25 times full load, which is 2.4% at the
# workload's own power. The top's share is 1.8%, from the bumps to every
# cell and lane pin.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for IR, each macro accessed every cycle
[power]
corner                  = "SS"
macro_mw.fakeram_256x64 = 2.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func", "mbist"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Ingest from the adjacent front end
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Results to the bridge across the die
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AHB-Lite on the fabric clock
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.200]

# Test pins, and every port in scan shift
[[timing.port]]
name       = ["*"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Mean core cycles between results with all four lanes busy, for 2.2 Mpixel/s
[[goal]]
figure = "bench_pixel_interval_cycles"
max    = 454

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: 260.928 x 203.580 um, two lanes above and two below
# the spine with channels of at most 10 um
[[goal]]
figure = "die_area_um2"
min    = 53119.0
max    = 53120.5
