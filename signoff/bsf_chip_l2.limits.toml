# ==============================================================================
# bsf_chip_l2.limits.toml    Specification limits of the two-lane fitter
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.5188
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_if"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

# scan shift on every clock pin
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# spectrum input, system-synchronous to clk_if
[[timing.port]]
name      = "spec_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_4"
load_ff   = 5000
against   = "pin"

# result output, system-synchronous to clk_if
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_4"
load_ff   = 5000
against   = "pin"

# configuration ring, to clk_ring
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver    = "sg13g2_buf_4"
load_ff   = 5000
against   = "pin"

# board driver and load on every other pin
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 5000

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# two lanes, every fit at its pass limit
[[goal]]
figure = "bench_lanes"
min    = 2
max    = 2

[[goal]]
figure = "bench_cycles_per_position"
max    = 4608

# one profile of 2,048 positions at 133 MHz
[[goal]]
figure = "profile_ms"
value  = "bench_cycles_per_position * 2048 * 7.5188 / 1000000"
max    = 71.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# die of the square core inside the pad ring at 54% utilization, 2,847 um a side
[[goal]]
figure = "die_area_um2"
max    = 8110000
