# ==========================================================================
# pst_top_split.toml : sign-off configuration of the split-bank derivative
# ==========================================================================

# The derivative is judged against its own locked limits: the top's limits,
# the goal on die area included, with the macro power given for its eighteen
# fakeram_256x64 halves (two a window-store bank) alone.
include = ["signoff/pst_top_split.limits.toml", "signoff/pst_top.common.toml", "signoff/pst_top_split.power.toml"]
design  = "designs/pst_top_split.json"
patience = 3

# The builds that are judged: -D top=FOLDER -D tile=FOLDER judges a copy.
[vars]
top  = "build/pst_top_split"
tile = "build/pst_tile"
