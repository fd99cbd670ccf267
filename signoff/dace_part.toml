# ------------------------------------------------------------------
# dace_part.toml   partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/dace_part.limits.toml"
design  = "designs/dace_part.json"

[files]
synth = "build/dace_part/synth.v"
def   = "build/dace_part/final.def"
gds   = "build/dace_part/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dace_part.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dace_part.sdc"]
vars = { MODE = "shift" }

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# The kit ships an empty stub for this memory, so the project gives the model
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ------------------------------------------------------------------
# Port budgets, derived from the top's floorplan
# ------------------------------------------------------------------

[[timing.port]]
name     = ["grid_in_*", "cfg_*", "rst_n"]
input_ns = [0.0, 0.720]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = ["soft_in_*", "bcast_*"]
input_ns = [0.0, 0.630]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["grid_out_*", "est_out_*"]
output_ns = [0.0, 0.610]
load_ff   = 3.0

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 3.0

[[timing.port]]
name   = ["clk", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# ------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------

# The configuration bus carries whole 32-bit APB words, and the widest
# partition register takes the low 16 bits
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition's configuration registers are 16 bits wide at most"

# ------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------

# Descrambled values lie in [-65,536, 65,536], so z0 +- z1 + 2 >= -131,070
[[coverage.exclude]]
module = "occ_despread"
text   = ["end else if (rounded < -17'sd32768) begin"]
reason = "the rounded sum of two descrambled values is never below -32,768"
