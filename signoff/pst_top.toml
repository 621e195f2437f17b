# ==========================================================================
# pst_top.toml : sign-off configuration of the top level
# ==========================================================================

include = "signoff/pst_top.limits.toml"
design  = "designs/pst_top.json"
patience = 3

# The builds that are judged: -D top=FOLDER -D tile=FOLDER judges a copy, so
# that a long run is not disturbed by the next layout run.
[vars]
top  = "build/pst_top"
tile = "build/pst_tile"

[files]
synth = "$top/synth.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pst_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pst_top.sdc"]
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
# Power
# ==========================================================================

# Feed points on the M9 straps under each bump pad: VDD pads at
# (25 + 50i, 25 + 50j) um and VSS pads at (50i, 50j) um, 16 um square.
[power]
sources.VDD = [
  ["M9", 18.750, 19.000], ["M9", 18.750, 25.000], ["M9", 18.750, 31.000],
  ["M9", 25.000, 19.000], ["M9", 25.000, 25.000], ["M9", 25.000, 31.000],
  ["M9", 31.250, 19.000], ["M9", 31.250, 25.000], ["M9", 31.250, 31.000],
  ["M9", 18.750, 69.000], ["M9", 18.750, 75.000], ["M9", 18.750, 81.000],
  ["M9", 25.000, 69.000], ["M9", 25.000, 75.000], ["M9", 25.000, 81.000],
  ["M9", 31.250, 69.000], ["M9", 31.250, 75.000], ["M9", 31.250, 81.000],
  ["M9", 18.750, 119.000], ["M9", 18.750, 125.000], ["M9", 18.750, 131.000],
  ["M9", 25.000, 119.000], ["M9", 25.000, 125.000], ["M9", 25.000, 131.000],
  ["M9", 31.250, 119.000], ["M9", 31.250, 125.000], ["M9", 31.250, 131.000],
  ["M9", 18.750, 169.000], ["M9", 18.750, 175.000], ["M9", 18.750, 181.000],
  ["M9", 25.000, 169.000], ["M9", 25.000, 175.000], ["M9", 25.000, 181.000],
  ["M9", 31.250, 169.000], ["M9", 31.250, 175.000], ["M9", 31.250, 181.000],
  ["M9", 68.750, 19.000], ["M9", 68.750, 25.000], ["M9", 68.750, 31.000],
  ["M9", 75.000, 19.000], ["M9", 75.000, 25.000], ["M9", 75.000, 31.000],
  ["M9", 81.250, 19.000], ["M9", 81.250, 25.000], ["M9", 81.250, 31.000],
  ["M9", 68.750, 69.000], ["M9", 68.750, 75.000], ["M9", 68.750, 81.000],
  ["M9", 75.000, 69.000], ["M9", 75.000, 75.000], ["M9", 75.000, 81.000],
  ["M9", 81.250, 69.000], ["M9", 81.250, 75.000], ["M9", 81.250, 81.000],
  ["M9", 68.750, 119.000], ["M9", 68.750, 125.000], ["M9", 68.750, 131.000],
  ["M9", 75.000, 119.000], ["M9", 75.000, 125.000], ["M9", 75.000, 131.000],
  ["M9", 81.250, 119.000], ["M9", 81.250, 125.000], ["M9", 81.250, 131.000],
  ["M9", 68.750, 169.000], ["M9", 68.750, 175.000], ["M9", 68.750, 181.000],
  ["M9", 75.000, 169.000], ["M9", 75.000, 175.000], ["M9", 75.000, 181.000],
  ["M9", 81.250, 169.000], ["M9", 81.250, 175.000], ["M9", 81.250, 181.000],
  ["M9", 118.750, 19.000], ["M9", 118.750, 25.000], ["M9", 118.750, 31.000],
  ["M9", 125.000, 19.000], ["M9", 125.000, 25.000], ["M9", 125.000, 31.000],
  ["M9", 131.250, 19.000], ["M9", 131.250, 25.000], ["M9", 131.250, 31.000],
  ["M9", 118.750, 69.000], ["M9", 118.750, 75.000], ["M9", 118.750, 81.000],
  ["M9", 125.000, 69.000], ["M9", 125.000, 75.000], ["M9", 125.000, 81.000],
  ["M9", 131.250, 69.000], ["M9", 131.250, 75.000], ["M9", 131.250, 81.000],
  ["M9", 118.750, 119.000], ["M9", 118.750, 125.000], ["M9", 118.750, 131.000],
  ["M9", 125.000, 119.000], ["M9", 125.000, 125.000], ["M9", 125.000, 131.000],
  ["M9", 131.250, 119.000], ["M9", 131.250, 125.000], ["M9", 131.250, 131.000],
  ["M9", 118.750, 169.000], ["M9", 118.750, 175.000], ["M9", 118.750, 181.000],
  ["M9", 125.000, 169.000], ["M9", 125.000, 175.000], ["M9", 125.000, 181.000],
  ["M9", 131.250, 169.000], ["M9", 131.250, 175.000], ["M9", 131.250, 181.000],
  ["M9", 168.750, 19.000], ["M9", 168.750, 25.000], ["M9", 168.750, 31.000],
  ["M9", 175.000, 19.000], ["M9", 175.000, 25.000], ["M9", 175.000, 31.000],
  ["M9", 181.250, 19.000], ["M9", 181.250, 25.000], ["M9", 181.250, 31.000],
  ["M9", 168.750, 69.000], ["M9", 168.750, 75.000], ["M9", 168.750, 81.000],
  ["M9", 175.000, 69.000], ["M9", 175.000, 75.000], ["M9", 175.000, 81.000],
  ["M9", 181.250, 69.000], ["M9", 181.250, 75.000], ["M9", 181.250, 81.000],
  ["M9", 168.750, 119.000], ["M9", 168.750, 125.000], ["M9", 168.750, 131.000],
  ["M9", 175.000, 119.000], ["M9", 175.000, 125.000], ["M9", 175.000, 131.000],
  ["M9", 181.250, 119.000], ["M9", 181.250, 125.000], ["M9", 181.250, 131.000],
  ["M9", 168.750, 169.000], ["M9", 168.750, 175.000], ["M9", 168.750, 181.000],
  ["M9", 175.000, 169.000], ["M9", 175.000, 175.000], ["M9", 175.000, 181.000],
  ["M9", 181.250, 169.000], ["M9", 181.250, 175.000], ["M9", 181.250, 181.000],
  ["M9", 218.750, 19.000], ["M9", 218.750, 25.000], ["M9", 218.750, 31.000],
  ["M9", 225.000, 19.000], ["M9", 225.000, 25.000], ["M9", 225.000, 31.000],
  ["M9", 231.250, 19.000], ["M9", 231.250, 25.000], ["M9", 231.250, 31.000],
  ["M9", 218.750, 69.000], ["M9", 218.750, 75.000], ["M9", 218.750, 81.000],
  ["M9", 225.000, 69.000], ["M9", 225.000, 75.000], ["M9", 225.000, 81.000],
  ["M9", 231.250, 69.000], ["M9", 231.250, 75.000], ["M9", 231.250, 81.000],
  ["M9", 218.750, 119.000], ["M9", 218.750, 125.000], ["M9", 218.750, 131.000],
  ["M9", 225.000, 119.000], ["M9", 225.000, 125.000], ["M9", 225.000, 131.000],
  ["M9", 231.250, 119.000], ["M9", 231.250, 125.000], ["M9", 231.250, 131.000],
  ["M9", 218.750, 169.000], ["M9", 218.750, 175.000], ["M9", 218.750, 181.000],
  ["M9", 225.000, 169.000], ["M9", 225.000, 175.000], ["M9", 225.000, 181.000],
  ["M9", 231.250, 169.000], ["M9", 231.250, 175.000], ["M9", 231.250, 181.000],
  ["M9", 268.750, 19.000], ["M9", 268.750, 25.000], ["M9", 268.750, 31.000],
  ["M9", 275.000, 19.000], ["M9", 275.000, 25.000], ["M9", 275.000, 31.000],
  ["M9", 281.250, 19.000], ["M9", 281.250, 25.000], ["M9", 281.250, 31.000],
  ["M9", 268.750, 69.000], ["M9", 268.750, 75.000], ["M9", 268.750, 81.000],
  ["M9", 275.000, 69.000], ["M9", 275.000, 75.000], ["M9", 275.000, 81.000],
  ["M9", 281.250, 69.000], ["M9", 281.250, 75.000], ["M9", 281.250, 81.000],
  ["M9", 268.750, 119.000], ["M9", 268.750, 125.000], ["M9", 268.750, 131.000],
  ["M9", 275.000, 119.000], ["M9", 275.000, 125.000], ["M9", 275.000, 131.000],
  ["M9", 281.250, 119.000], ["M9", 281.250, 125.000], ["M9", 281.250, 131.000],
  ["M9", 268.750, 169.000], ["M9", 268.750, 175.000], ["M9", 268.750, 181.000],
  ["M9", 275.000, 169.000], ["M9", 275.000, 175.000], ["M9", 275.000, 181.000],
  ["M9", 281.250, 169.000], ["M9", 281.250, 175.000], ["M9", 281.250, 181.000],
  ["M9", 318.750, 19.000], ["M9", 318.750, 25.000], ["M9", 318.750, 31.000],
  ["M9", 325.000, 19.000], ["M9", 325.000, 25.000], ["M9", 325.000, 31.000],
  ["M9", 331.250, 19.000], ["M9", 331.250, 25.000], ["M9", 331.250, 31.000],
  ["M9", 318.750, 69.000], ["M9", 318.750, 75.000], ["M9", 318.750, 81.000],
  ["M9", 325.000, 69.000], ["M9", 325.000, 75.000], ["M9", 325.000, 81.000],
  ["M9", 331.250, 69.000], ["M9", 331.250, 75.000], ["M9", 331.250, 81.000],
  ["M9", 318.750, 119.000], ["M9", 318.750, 125.000], ["M9", 318.750, 131.000],
  ["M9", 325.000, 119.000], ["M9", 325.000, 125.000], ["M9", 325.000, 131.000],
  ["M9", 331.250, 119.000], ["M9", 331.250, 125.000], ["M9", 331.250, 131.000],
  ["M9", 318.750, 169.000], ["M9", 318.750, 175.000], ["M9", 318.750, 181.000],
  ["M9", 325.000, 169.000], ["M9", 325.000, 175.000], ["M9", 325.000, 181.000],
  ["M9", 331.250, 169.000], ["M9", 331.250, 175.000], ["M9", 331.250, 181.000],
  ["M9", 368.750, 19.000], ["M9", 368.750, 25.000], ["M9", 368.750, 31.000],
  ["M9", 375.000, 19.000], ["M9", 375.000, 25.000], ["M9", 375.000, 31.000],
  ["M9", 381.250, 19.000], ["M9", 381.250, 25.000], ["M9", 381.250, 31.000],
  ["M9", 368.750, 69.000], ["M9", 368.750, 75.000], ["M9", 368.750, 81.000],
  ["M9", 375.000, 69.000], ["M9", 375.000, 75.000], ["M9", 375.000, 81.000],
  ["M9", 381.250, 69.000], ["M9", 381.250, 75.000], ["M9", 381.250, 81.000],
  ["M9", 368.750, 119.000], ["M9", 368.750, 125.000], ["M9", 368.750, 131.000],
  ["M9", 375.000, 119.000], ["M9", 375.000, 125.000], ["M9", 375.000, 131.000],
  ["M9", 381.250, 119.000], ["M9", 381.250, 125.000], ["M9", 381.250, 131.000],
  ["M9", 368.750, 169.000], ["M9", 368.750, 175.000], ["M9", 368.750, 181.000],
  ["M9", 375.000, 169.000], ["M9", 375.000, 175.000], ["M9", 375.000, 181.000],
  ["M9", 381.250, 169.000], ["M9", 381.250, 175.000], ["M9", 381.250, 181.000],
  ["M9", 418.750, 19.000], ["M9", 418.750, 25.000], ["M9", 418.750, 31.000],
  ["M9", 425.000, 19.000], ["M9", 425.000, 25.000], ["M9", 425.000, 31.000],
  ["M9", 431.250, 19.000], ["M9", 431.250, 25.000], ["M9", 431.250, 31.000],
  ["M9", 418.750, 69.000], ["M9", 418.750, 75.000], ["M9", 418.750, 81.000],
  ["M9", 425.000, 69.000], ["M9", 425.000, 75.000], ["M9", 425.000, 81.000],
  ["M9", 431.250, 69.000], ["M9", 431.250, 75.000], ["M9", 431.250, 81.000],
  ["M9", 418.750, 119.000], ["M9", 418.750, 125.000], ["M9", 418.750, 131.000],
  ["M9", 425.000, 119.000], ["M9", 425.000, 125.000], ["M9", 425.000, 131.000],
  ["M9", 431.250, 119.000], ["M9", 431.250, 125.000], ["M9", 431.250, 131.000],
  ["M9", 418.750, 169.000], ["M9", 418.750, 175.000], ["M9", 418.750, 181.000],
  ["M9", 425.000, 169.000], ["M9", 425.000, 175.000], ["M9", 425.000, 181.000],
  ["M9", 431.250, 169.000], ["M9", 431.250, 175.000], ["M9", 431.250, 181.000],
  ["M9", 468.750, 19.000], ["M9", 468.750, 25.000], ["M9", 468.750, 31.000],
  ["M9", 475.000, 19.000], ["M9", 475.000, 25.000], ["M9", 475.000, 31.000],
  ["M9", 481.250, 19.000], ["M9", 481.250, 25.000], ["M9", 481.250, 31.000],
  ["M9", 468.750, 69.000], ["M9", 468.750, 75.000], ["M9", 468.750, 81.000],
  ["M9", 475.000, 69.000], ["M9", 475.000, 75.000], ["M9", 475.000, 81.000],
  ["M9", 481.250, 69.000], ["M9", 481.250, 75.000], ["M9", 481.250, 81.000],
  ["M9", 468.750, 119.000], ["M9", 468.750, 125.000], ["M9", 468.750, 131.000],
  ["M9", 475.000, 119.000], ["M9", 475.000, 125.000], ["M9", 475.000, 131.000],
  ["M9", 481.250, 119.000], ["M9", 481.250, 125.000], ["M9", 481.250, 131.000],
  ["M9", 468.750, 169.000], ["M9", 468.750, 175.000], ["M9", 468.750, 181.000],
  ["M9", 475.000, 169.000], ["M9", 475.000, 175.000], ["M9", 475.000, 181.000],
  ["M9", 481.250, 169.000], ["M9", 481.250, 175.000], ["M9", 481.250, 181.000],
  ["M9", 518.750, 19.000], ["M9", 518.750, 25.000], ["M9", 518.750, 31.000],
  ["M9", 525.000, 19.000], ["M9", 525.000, 25.000], ["M9", 525.000, 31.000],
  ["M9", 531.250, 19.000], ["M9", 531.250, 25.000], ["M9", 531.250, 31.000],
  ["M9", 518.750, 69.000], ["M9", 518.750, 75.000], ["M9", 518.750, 81.000],
  ["M9", 525.000, 69.000], ["M9", 525.000, 75.000], ["M9", 525.000, 81.000],
  ["M9", 531.250, 69.000], ["M9", 531.250, 75.000], ["M9", 531.250, 81.000],
  ["M9", 518.750, 119.000], ["M9", 518.750, 125.000], ["M9", 518.750, 131.000],
  ["M9", 525.000, 119.000], ["M9", 525.000, 125.000], ["M9", 525.000, 131.000],
  ["M9", 531.250, 119.000], ["M9", 531.250, 125.000], ["M9", 531.250, 131.000],
  ["M9", 518.750, 169.000], ["M9", 518.750, 175.000], ["M9", 518.750, 181.000],
  ["M9", 525.000, 169.000], ["M9", 525.000, 175.000], ["M9", 525.000, 181.000],
  ["M9", 531.250, 169.000], ["M9", 531.250, 175.000], ["M9", 531.250, 181.000],
]
sources.VSS = [
  ["M9", 46.875, 44.000], ["M9", 46.875, 50.000], ["M9", 46.875, 56.000],
  ["M9", 53.125, 44.000], ["M9", 53.125, 50.000], ["M9", 53.125, 56.000],
  ["M9", 46.875, 94.000], ["M9", 46.875, 100.000], ["M9", 46.875, 106.000],
  ["M9", 53.125, 94.000], ["M9", 53.125, 100.000], ["M9", 53.125, 106.000],
  ["M9", 46.875, 144.000], ["M9", 46.875, 150.000], ["M9", 46.875, 156.000],
  ["M9", 53.125, 144.000], ["M9", 53.125, 150.000], ["M9", 53.125, 156.000],
  ["M9", 96.875, 44.000], ["M9", 96.875, 50.000], ["M9", 96.875, 56.000],
  ["M9", 103.125, 44.000], ["M9", 103.125, 50.000], ["M9", 103.125, 56.000],
  ["M9", 96.875, 94.000], ["M9", 96.875, 100.000], ["M9", 96.875, 106.000],
  ["M9", 103.125, 94.000], ["M9", 103.125, 100.000], ["M9", 103.125, 106.000],
  ["M9", 96.875, 144.000], ["M9", 96.875, 150.000], ["M9", 96.875, 156.000],
  ["M9", 103.125, 144.000], ["M9", 103.125, 150.000], ["M9", 103.125, 156.000],
  ["M9", 146.875, 44.000], ["M9", 146.875, 50.000], ["M9", 146.875, 56.000],
  ["M9", 153.125, 44.000], ["M9", 153.125, 50.000], ["M9", 153.125, 56.000],
  ["M9", 146.875, 94.000], ["M9", 146.875, 100.000], ["M9", 146.875, 106.000],
  ["M9", 153.125, 94.000], ["M9", 153.125, 100.000], ["M9", 153.125, 106.000],
  ["M9", 146.875, 144.000], ["M9", 146.875, 150.000], ["M9", 146.875, 156.000],
  ["M9", 153.125, 144.000], ["M9", 153.125, 150.000], ["M9", 153.125, 156.000],
  ["M9", 196.875, 44.000], ["M9", 196.875, 50.000], ["M9", 196.875, 56.000],
  ["M9", 203.125, 44.000], ["M9", 203.125, 50.000], ["M9", 203.125, 56.000],
  ["M9", 196.875, 94.000], ["M9", 196.875, 100.000], ["M9", 196.875, 106.000],
  ["M9", 203.125, 94.000], ["M9", 203.125, 100.000], ["M9", 203.125, 106.000],
  ["M9", 196.875, 144.000], ["M9", 196.875, 150.000], ["M9", 196.875, 156.000],
  ["M9", 203.125, 144.000], ["M9", 203.125, 150.000], ["M9", 203.125, 156.000],
  ["M9", 246.875, 44.000], ["M9", 246.875, 50.000], ["M9", 246.875, 56.000],
  ["M9", 253.125, 44.000], ["M9", 253.125, 50.000], ["M9", 253.125, 56.000],
  ["M9", 246.875, 94.000], ["M9", 246.875, 100.000], ["M9", 246.875, 106.000],
  ["M9", 253.125, 94.000], ["M9", 253.125, 100.000], ["M9", 253.125, 106.000],
  ["M9", 246.875, 144.000], ["M9", 246.875, 150.000], ["M9", 246.875, 156.000],
  ["M9", 253.125, 144.000], ["M9", 253.125, 150.000], ["M9", 253.125, 156.000],
  ["M9", 296.875, 44.000], ["M9", 296.875, 50.000], ["M9", 296.875, 56.000],
  ["M9", 303.125, 44.000], ["M9", 303.125, 50.000], ["M9", 303.125, 56.000],
  ["M9", 296.875, 94.000], ["M9", 296.875, 100.000], ["M9", 296.875, 106.000],
  ["M9", 303.125, 94.000], ["M9", 303.125, 100.000], ["M9", 303.125, 106.000],
  ["M9", 296.875, 144.000], ["M9", 296.875, 150.000], ["M9", 296.875, 156.000],
  ["M9", 303.125, 144.000], ["M9", 303.125, 150.000], ["M9", 303.125, 156.000],
  ["M9", 346.875, 44.000], ["M9", 346.875, 50.000], ["M9", 346.875, 56.000],
  ["M9", 353.125, 44.000], ["M9", 353.125, 50.000], ["M9", 353.125, 56.000],
  ["M9", 346.875, 94.000], ["M9", 346.875, 100.000], ["M9", 346.875, 106.000],
  ["M9", 353.125, 94.000], ["M9", 353.125, 100.000], ["M9", 353.125, 106.000],
  ["M9", 346.875, 144.000], ["M9", 346.875, 150.000], ["M9", 346.875, 156.000],
  ["M9", 353.125, 144.000], ["M9", 353.125, 150.000], ["M9", 353.125, 156.000],
  ["M9", 396.875, 44.000], ["M9", 396.875, 50.000], ["M9", 396.875, 56.000],
  ["M9", 403.125, 44.000], ["M9", 403.125, 50.000], ["M9", 403.125, 56.000],
  ["M9", 396.875, 94.000], ["M9", 396.875, 100.000], ["M9", 396.875, 106.000],
  ["M9", 403.125, 94.000], ["M9", 403.125, 100.000], ["M9", 403.125, 106.000],
  ["M9", 396.875, 144.000], ["M9", 396.875, 150.000], ["M9", 396.875, 156.000],
  ["M9", 403.125, 144.000], ["M9", 403.125, 150.000], ["M9", 403.125, 156.000],
  ["M9", 446.875, 44.000], ["M9", 446.875, 50.000], ["M9", 446.875, 56.000],
  ["M9", 453.125, 44.000], ["M9", 453.125, 50.000], ["M9", 453.125, 56.000],
  ["M9", 446.875, 94.000], ["M9", 446.875, 100.000], ["M9", 446.875, 106.000],
  ["M9", 453.125, 94.000], ["M9", 453.125, 100.000], ["M9", 453.125, 106.000],
  ["M9", 446.875, 144.000], ["M9", 446.875, 150.000], ["M9", 446.875, 156.000],
  ["M9", 453.125, 144.000], ["M9", 453.125, 150.000], ["M9", 453.125, 156.000],
  ["M9", 496.875, 44.000], ["M9", 496.875, 50.000], ["M9", 496.875, 56.000],
  ["M9", 503.125, 44.000], ["M9", 503.125, 50.000], ["M9", 503.125, 56.000],
  ["M9", 496.875, 94.000], ["M9", 496.875, 100.000], ["M9", 496.875, 106.000],
  ["M9", 503.125, 94.000], ["M9", 503.125, 100.000], ["M9", 503.125, 106.000],
  ["M9", 496.875, 144.000], ["M9", 496.875, 150.000], ["M9", 496.875, 156.000],
  ["M9", 503.125, 144.000], ["M9", 503.125, 150.000], ["M9", 503.125, 156.000],
  ["M9", 546.875, 44.000], ["M9", 546.875, 50.000], ["M9", 546.875, 56.000],
  ["M9", 553.125, 44.000], ["M9", 553.125, 50.000], ["M9", 553.125, 56.000],
  ["M9", 546.875, 94.000], ["M9", 546.875, 100.000], ["M9", 546.875, 106.000],
  ["M9", 553.125, 94.000], ["M9", 553.125, 100.000], ["M9", 553.125, 106.000],
  ["M9", 546.875, 144.000], ["M9", 546.875, 150.000], ["M9", 546.875, 156.000],
  ["M9", 553.125, 144.000], ["M9", 553.125, 150.000], ["M9", 553.125, 156.000],
]

# ==========================================================================
# Mutants
# ==========================================================================

# The wrapper holds the kit's clock-gate cell, whose latch must open after the
# clock edge. Read through Yosys it loses that order and the gated registers
# race the free ones, so the bench fails with no mutant on.
[[mutants.keep]]
module = "pst_clock_gate"
reason = "kit clock-gate cell whose latch order Yosys's reading loses"
