# ==========================================================================
# pst_top_split_1500.config.tcl : configuration of the 1.5 GHz derivative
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

# At 666.7 ps repair may use SLVT on the strip's logic (never on registers),
# and the ECO repairs hold after its last swap.
set settings(repair_slvt)     1

# The reset's first register stands at the west pins: its input path has
# 315 ps, where a place by its loads left 450 um of wire (-50 ps).
set settings(stream_fence_extra) {rst_west_n$_DFF_P_}

# M8 and M9 straps at 50/9 um, so that each VSS bump is centred on three VSS
# straps as each VDD bump is on three VDD straps (Design Plan, the grade's
# grid). At 6.25 um a VSS bump feeds two, and VSS took the worst drop.
set settings(mesh_pitch)      5.5556

# One threshold flavour on both sides of the strip-to-tile balance: the
# register tree, its delay and trim stages and the tiles' trunk are LVT, as
# is the grade tile's own tree, so that the strip and the tiles keep their
# balance from SS to FF.
set own_settings(clock_buffers)   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set own_settings(clock_root)      BUFx12f_ASAP7_75t_L
set own_settings(leaf_buffer)     BUFx12f_ASAP7_75t_L
set own_settings(balance_buffers) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                                   BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set own_settings(trim_buffers)    {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
                                   BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# The rst_n pin's chain to the output valid in SLVT, as repair may use on
# logic cells here (reset_path.tcl)
set own_settings(reset_path_cell) BUFx12f_ASAP7_75t_SL

# The output valid's port copy stands 110 um west of the east edge, where
# the pin's path to it is 20 ps shorter than at 60 um, and a buffer on its
# clock pin takes it 24 ps after its leaf. It drives the two ports alone,
# which kept 47 ps.
set own_settings(valid_offset)      110.0
set own_settings(valid_clock_delay) BUFx2_ASAP7_75t_L
