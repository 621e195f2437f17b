# pst_tile_1500: limits from the LEYTE-PST specification, speed grade at 1.5 GHz

kind = "block"
kit  = "asap7"

# Planned size: twice the corrected estimate of about 11,000 cells a tile
# at nine cells a tile (the first estimate, 18,000, was not reached within
# the sizing range)
cells = 22000

[limits]
# 3% static drop per rail, shared: 2.6% at pst_top, 0.4% inside the tile
ir_drop_pct = 0.4

[routing]
# Tiles route signals on M1 to M6
top_layer = "M6"

# Functional clock, 1.5 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.66667
uncertainty_ns = [0.008, 0.022]

# Scan shift, 200 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.022]

# Outline at RTL freeze: the routed tile's 1,961 um2 of cells at the
# specification's 72% utilization, plus the core ring
[[goal]]
figure = "die_area_um2"
max    = 2960
