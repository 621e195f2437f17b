# ==========================================================================
# pst_top_split.config.tcl : configuration of the derivative (release 1.1)
# ==========================================================================

# Eighteen SRAMs, where the requirements name ten: each window-store bank is
# two fakeram_256x64 halves (the RTL's define PST_SPLIT_BANKS), and the chain
# state keeps its two. All stand upright. The halves stand in eight pairs by
# bit slice, half h of bank 2w at MY and half h of bank 2w + 1 at R0 around
# one pin channel. The strip is one 42 um SRAM high plus the two bands.
set settings(sram_orientation) split
set settings(expected_srams)   {fakeram_256x64 18}

# The outline that the floorplan gives this configuration, in um
set settings(expected_die)     {568.296 143.640}

# Hold buffers on input paths near a setup miss are removed in the ECO where
# hold allows (flow/top/eco.tcl)
set settings(trim_input_hold)  1

# On routed wires the strip's registers came 28 ps before the tiles' (record
# "Derivative Clock Balance"): the ECO balances them again there.
set settings(routed_balance)   1

# One SRAM clock pin a leaf of the register tree (flow/top/cts.tcl).
set settings(sram_leaf_share)  1

# Repair keeps to RVT and LVT. The input buffer's fence also holds the
# reset's first register. Placed by its loads 400 um east, behind the pin's
# own buffer beside the chain to the output valid, it missed by 39 ps.
set settings(repair_slvt)     0
set settings(stream_fence_extra) {rst_west_n$_DFF_P_}
