# ------------------------------------------------------------------
# dace_part.limits.toml   partition limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling of twice the planned 28,000 cells of one partition
cells = 56000

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Core clock, 900 MHz in functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Layers, power
# ------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Share of the 3% static drop left inside a partition; the top takes 2.0%
[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 1.2 }

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 54% utilization of 47,223 cells and five SRAMs, 98.9 x 297.0 um
[[goal]]
figure = "die_area_um2"
max    = 29400
