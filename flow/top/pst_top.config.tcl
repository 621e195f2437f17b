# ==========================================================================
# pst_top.config.tcl : configuration of release 1.0
# ==========================================================================

# Ten SRAMs, the window store's eight fakeram_256x128 and the chain state's
# two fakeram_256x64, all upright (R0 and MY): turned, the window store's
# M4 pins could not be reached without shorts to the macro's obstruction.
# The strip is one 84 um SRAM high plus a band of rows on each side.
set settings(sram_orientation) upright
set settings(expected_srams)   {fakeram_256x128 8 fakeram_256x64 2}

# The outline that the floorplan gives this configuration, in um
set settings(expected_die)     {568.296 185.760}

# Hold buffers on input paths near a setup miss are removed in the ECO where
# hold allows (flow/top/eco.tcl)
set settings(trim_input_hold)  0

# Release 1.0 keeps its released clock: the ECO only reports the balance on
# routed wires (flow/top/clock_balance.tcl).
set settings(routed_balance)   0

# SRAM clock pins join the nearest flop's leaf, however many it holds.
set settings(sram_leaf_share)  0

# Repair keeps to RVT and LVT. The input buffer's fence also holds the
# reset's first register, as in the derivative.
set settings(repair_slvt)     0
set settings(stream_fence_extra) {rst_west_n$_DFF_P_}
