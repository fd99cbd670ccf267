# ------------------------------------------------------------------
# dace_top.limits.toml   top-level limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling of twice the planned 18,000 cells of the top's own logic
cells = 36000

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Core clock, 900 MHz in functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

# APB clock, 150 MHz, asynchronous to clk
[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 6.666
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Grid in, west edge, from the abutting grid buffer
[[timing.port]]
name     = "grid_in_*"
modes    = ["func"]
input_ns = [0.0, 0.445]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 3.0

# Soft symbols in, north edge, from the remodulator across the modem
[[timing.port]]
name     = "soft_in_*"
modes    = ["func"]
input_ns = [0.0, 0.610]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 3.0

# Grid and estimates out, east edge, to the MIMO detector
[[timing.port]]
name      = "grid_out_*"
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "est_out_*"
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# APB, south edge, on pclk
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# ------------------------------------------------------------------
# Layers, power
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Share of the 3% static drop at the top; each partition takes 1.0%
[limits]
ir_drop_pct = 2.0

# ------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------

# Three passes and one latency within 77 us of the slot at 900 MHz
[[goal]]
figure = "bench_slot_cycles"
max    = 69300

# West-to-east latency
[[goal]]
figure = "bench_max_latency_cycles"
max    = 352

# Latency is the same in every run
[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Eight partitions, channels of at most 10 um and the four bands,
# 4:3, 495.1 x 659.9 um
[[goal]]
figure = "die_area_um2"
max    = 327000
