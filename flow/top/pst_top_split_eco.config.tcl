# ==========================================================================
# pst_top_split_eco.config.tcl : SRAM clock-gating ECO of the derivative
# ==========================================================================

source [file dirname [info script]]/pst_top_split.config.tcl

# Gates
# Gates, widest first: each SRAM takes the widest that finds free sites
# within gate_distance of its clock pin, sized among those that fit there.
set settings(gate_cells)      {ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_L ICGx5_ASAP7_75t_L
                               ICGx5_ASAP7_75t_R ICGx4_ASAP7_75t_L}
set settings(gate_slew_ss)    80.0
set settings(gate_tie)        TIELOx1_ASAP7_75t_R
set settings(gate_distance)   10.0
# Clock tap of each gate: a driver of the gates' own, a copy of the
# parent's driver on its input net (driver), the leaf's input net (parent)
# or the leaf's own net (leaf); record "SRAM Clock Gating ECO"
set settings(gate_tap)        driver
set settings(driver_distance) 10.0
set settings(driver_cells)    {BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set settings(leaf_tolerance)  2.0
set settings(leaf_cells)      {BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set settings(skew_tolerance)  5.0
set settings(parent_cells)    {BUFx12f BUFx16f BUFx24 BUFx10 BUFx8}
# Clock nets that the ECO routes again keep to the layers of the start's
# trunks, so that the router does not lay them on M2 to M4 beside the pins
set settings(eco_clock_layers) M5-M7
