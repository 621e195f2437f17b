# ==========================================================================
# pst_tile_1500.toml : sign-off configuration of the 1.5 GHz tile
# ==========================================================================

include = "signoff/pst_tile_1500.limits.toml"
design  = "designs/pst_tile_1500.json"

# The build that is judged: -D tile=FOLDER judges a trial or a copy.
[vars]
tile = "build/pst_tile_1500"

[files]
synth = "$tile/synth.v"
def   = "$tile/final.def"
gds   = "$tile/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pst_tile_1500.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pst_tile_1500.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ==========================================================================
# Port budgets
# ==========================================================================

# Chain links: the same tile on the far side, across the east turn.
[[timing.port]]
name      = "west_*"
input_ns  = [0.0, 0.315]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 16

[[timing.port]]
name      = "east_*"
input_ns  = [0.0, 0.315]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 16

# Broadcast, reset and result: the top's registers in the channel.
[[timing.port]]
name      = "bcast_*"
input_ns  = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "result_*"
output_ns = [0.0, 0.265]
load_ff   = 10

[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_en"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.265]
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
load_ff   = 10

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by place after global placement"

# ==========================================================================
# Mutants
# ==========================================================================

# The wrapper holds the kit's clock-gate cell, whose latch must open after the
# clock edge. Read through Yosys it loses that order and the gated registers
# race the free ones, so the bench fails with no mutant on.
[[mutants.keep]]
module = "pst_clock_gate"
reason = "kit clock-gate cell whose latch order Yosys's reading loses"
