# ==========================================================================
# pst_top_split_1500.toml : sign-off configuration of the 1.5 GHz derivative
# ==========================================================================

# The grade is judged against its own locked limits, which differ from the
# derivative's in the functional period alone. The settings shared by the
# released tops are repeated here with the grade's constraints, and the tile
# is the grade's own.
include = ["signoff/pst_top_split_1500.limits.toml", "signoff/pst_top_split_1500.power.toml"]
design  = "designs/pst_top_split_1500.json"
patience = 3

# The builds that are judged: -D top=FOLDER -D tile=FOLDER judges a copy.
[vars]
top  = "build/pst_top_split_1500"
tile = "build/pst_tile_1500"

[files]
synth = "$top/synth.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pst_top_split_1500.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pst_top_split_1500.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name = "pst_tile"
lef  = "$tile/pst_tile.lef"
gds  = "$tile/final.gds"
lib  = { slow = "$tile/pst_tile_SS.lib", typical = "$tile/pst_tile_TT.lib", fast = "$tile/pst_tile_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ==========================================================================
# Port budgets
# ==========================================================================

# The streams keep their functional budgets while scan shifts.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The reset comes with the subread stream from the west.
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.330]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, "pst_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains through the top and the tiles are stitched by place after global placement. The tiles' scan inputs, tied low in the RTL, then carry the chains; with scan_en at 0 no tile reads them, which the tile's own equivalence proof shows, so they are compared as held low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where the scan chains cross into and out of the tiles"

# ==========================================================================
# Mutants
# ==========================================================================

# The wrapper holds the kit's clock-gate cell, whose latch must open after the
# clock edge. Read through Yosys it loses that order and the gated registers
# race the free ones, so the bench fails with no mutant on.
[[mutants.keep]]
module = "pst_clock_gate"
reason = "kit clock-gate cell whose latch order Yosys's reading loses"
