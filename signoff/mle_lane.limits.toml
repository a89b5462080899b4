# ==============================================================================
# mle_lane.limits.toml  Lane partition sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 46000                            # ceiling, twice the planned 23,000

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The 3% rail limit holds at 1.25 times full load, which is 2.4% at the
# workload's own power. The lane's share is 0.6%, from its M6 pins.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power for IR, each macro accessed every cycle
[power]
corner                   = "SS"
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_128x64 = 1.2

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Longest 512-photon pixel in one lane, in core cycles
[[goal]]
figure = "bench_lane_pixel_cycles"
max    = 1800

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: 126.144 x 75.600 um, which puts the routed lane at the
# specification's 56% utilization
[[goal]]
figure = "die_area_um2"
min    = 9536.0
max    = 9537.0
