# ==========================================================================
# pst_top_split_eco.toml : sign-off of the derivative's SRAM clock-gating ECO
# ==========================================================================

# The ECO is judged against the derivative's limits with the common settings
# of the tops. Its feed points are written from its outline, which is the
# derivative's.
include = ["signoff/pst_top_split_eco.limits.toml", "signoff/pst_top.common.toml", "signoff/pst_top_split_eco.power.toml"]
design  = "designs/pst_top_split_eco.json"
patience = 3

# The builds that are judged: -D top=FOLDER -D tile=FOLDER judges a copy.
[vars]
top  = "build/pst_top_split_eco"
tile = "build/pst_tile"

# ==========================================================================
# Frozen
# ==========================================================================

# Fill is taken out to free sites for the gates and placed again after
# routing; the check finds no start cell moved or removed, fill included, so
# no exception is named.
[frozen]
start = "build/pst_top_split/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ==========================================================================
# Goals
# ==========================================================================

# Power at TT on the bench's workload: the derivative's 246.93 mW without
# its SRAMs, each of the eighteen SRAMs' 0.13 mW of leakage and 0.15% of its
# 3.63 mW of clock energy (2.44 mW in all), and 0.6 mW for the gates, ties
# and resized buffers (Design Plan, section 12). An estimate on the fakeram
# view.
[[goal]]
figure = "power_mw"
max    = 250.0
