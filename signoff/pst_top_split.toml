# ==========================================================================
# pst_top_split.toml : sign-off configuration of the split-bank derivative
# ==========================================================================

# The derivative is judged against the top's locked limits, the goal on die
# area included. Its window-store banks are two fakeram_256x64 halves each,
# so it holds eighteen SRAMs where the requirements name ten.
include = ["signoff/pst_top.limits.toml", "signoff/pst_top.common.toml", "signoff/pst_top_split.power.toml"]
design  = "designs/pst_top_split.json"
patience = 3

# The builds that are judged: -D top=FOLDER -D tile=FOLDER judges a copy.
[vars]
top  = "build/pst_top_split"
tile = "build/pst_tile"
