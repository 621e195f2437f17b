# pst_top_split_eco: limits from the LEYTE-PST specification, derivative with split window-store banks, SRAM clock-gating ECO

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic: twice the 30,000-cell estimate
cells = 60000

[limits]
# 3% static drop per rail, shared: 2.6% at pst_top, 0.4% inside each tile
ir_drop_pct = 2.6

[routing]
# The top routes signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"

# Each SRAM is taken at 4 mW; every SRAM of the derivative is a
# fakeram_256x64, eighteen in all
[power.macro_mw]
fakeram_256x64 = 4.0

# Functional clock, 1.35 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.74074
uncertainty_ns = [0.008, 0.022]

# Scan shift, 200 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.022]

# Subread stream: the adapter finder abuts
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

# Pass-record stream: the consensus dispatcher sits across a channel
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# One subread per 1,100 cycles, sustained
[[goal]]
figure = "bench_cycles_per_subread"
max    = 1100

# Last window beat to pass record, without backpressure
[[goal]]
figure = "bench_latency_cycles"
max    = 1250

# Outline at RTL freeze: about 4:1 over the two rows of eight tiles,
# 568 um wide and 142 um high, with 3% for row rounding
[[goal]]
figure = "die_area_um2"
max    = 83000
