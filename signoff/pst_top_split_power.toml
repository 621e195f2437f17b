# ==========================================================================
# pst_top_split_power.toml : stand-in power and IR run of the derivative
# ==========================================================================

# The top's locked limits give each SRAM master 4 mW, fakeram_256x128 among
# them. The sign-off command refuses a macro power for a master that the
# layout does not hold, so its power and ir checks cannot run on the
# derivative, which has no fakeram_256x128. This configuration runs only
# those two checks (--only power,ir) with the same figures: 4 mW for each of
# the eighteen fakeram_256x64, the top's 2.6% share of static drop, M7 as the
# top signal layer and both clocks as the limits state them.
kind     = "block"
kit      = "asap7"
include  = ["signoff/pst_top.common.toml", "signoff/pst_top_split.power.toml"]
design   = "designs/pst_top_split.json"
patience = 3

[vars]
top  = "build/pst_top_split"
tile = "build/pst_tile"

[limits]
ir_drop_pct = 2.6

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 4.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.74074
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
