# ==========================================================================
# pst_top.toml : sign-off configuration of the top, release 1.0
# ==========================================================================

include = ["signoff/pst_top.limits.toml", "signoff/pst_top.common.toml", "signoff/pst_top.power.toml"]
design  = "designs/pst_top.json"
patience = 3

# The builds that are judged: -D top=FOLDER -D tile=FOLDER judges a copy, so
# that a long run is not disturbed by the next layout run.
[vars]
top  = "build/pst_top"
tile = "build/pst_tile"
