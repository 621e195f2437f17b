# ==========================================================================
# settings.tcl : layout settings of the top, by stage
# ==========================================================================

# ==========================================================================
# Libraries
# ==========================================================================

set settings(flavours)        {R L}
set settings(repair_flavours) {R L SL}
set settings(srams)           {fakeram_256x128 fakeram_256x64}

# ==========================================================================
# Floorplan
# ==========================================================================

set settings(core_margin)     1.08
set settings(tile_channel)    5.0
set settings(tile_halo)       1.08
set settings(signal_layers)   M2-M7
set settings(clock_layers)    M4-M7

# The SRAM plan and the outline that the checks expect come from the
# configuration being built (TOP_CONFIG, default pst_top): release 1.0 keeps
# ten upright SRAMs (flow/top/pst_top.config.tcl), the derivative builds each
# window-store bank from two fakeram_256x64 halves
# (flow/top/pst_top_split.config.tcl).
set top_config pst_top
if {[info exists ::env(TOP_CONFIG)]} {
  set top_config $::env(TOP_CONFIG)
}
source [file dirname [info script]]/$top_config.config.tcl
set settings(strip_band)      5.4
set settings(store_west)      40.0
set settings(store_channel)   14.0
set settings(store_gap)       10.0
set settings(turn_room)       10.8
set settings(state_gap)       1.08
set settings(sram_halo)       1.08

# Split banks: one pair of halves a bank, and the chain state side by side
set settings(split_store_gap) 5.4
set settings(split_state_gap) 14.0

# ==========================================================================
# Taps and grid
# ==========================================================================

set settings(tap_distance)    25
set settings(m5_width)        0.12
set settings(m5_spacing)      0.072
set settings(m5_pitch)        5.4
set settings(m6_width)        0.288
set settings(m6_spacing)      0.096
set settings(m6_pitch)        5.4
set settings(m7_width)        0.544
set settings(m7_spacing)      0.5
set settings(m7_pitch)        5.4
set settings(sram_strap_pitch) 2.16

# Bumps: VDD at (25 + 50i, 25 + 50j) and VSS at (50i, 50j), 16 um pads on M9.
# The M8 and M9 straps of each net pass under every pad of that net.
set settings(bump_pitch)      50.0
set settings(mesh_width)      1.6
# A configuration may set its own pitch (flow/top/NAME.config.tcl).
if {![info exists settings(mesh_pitch)]} {
  set settings(mesh_pitch)    6.25
}
set settings(m67_cut_pitch)   0.078
set settings(m78_cut_pitch)   0.114
set settings(m89_cut_pitch)   0.114

# ==========================================================================
# Placement
# ==========================================================================

set settings(place_density)   0.62
set settings(stream_fence_width) 24.0
set settings(store_copy_height) 6.48
set settings(port_buffer)     BUFx4_ASAP7_75t_R
set settings(seed)            1
set settings(scan_chains)     4
set settings(lockup_latch)    DLLx1_ASAP7_75t_R

# Output valid's port copy and the rst_n chain to it (reset_path.tcl)
set settings(valid_cells)        {u_egress.m_axis_tvalid$*}
set settings(valid_offset)       60.0
set settings(valid_clock_delay)  {}
set settings(reset_path_cell)    BUFx12f_ASAP7_75t_L
set settings(reset_path_spacing) 150.0

# ==========================================================================
# Repair and clock tree
# ==========================================================================

set settings(setup_margin)    10

# Repair after the tree sees the slow and the fast corner. The hold margin
# covers what routing takes from the placement estimate. On the tiles' own
# trunk, 20 ps left +12.8 ps of FF hold at sign-off for 3,691 hold buffers,
# and 12 ps left +9.9 ps (m_axis_tready) for 2,941.
set settings(repair_corners)  {SS FF}
set settings(hold_margin)     12
set settings(max_skew)        30
set settings(clock_buffers)   {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set settings(clock_root)      BUFx12f_ASAP7_75t_R

# Tile branches: one buffer a column midway between its two tiles, and
# repeaters at most trunk_segment apart. The trunk is LVT with long
# segments, because in RVT with repeaters 80 um apart it reached the tiles
# at 500 ps (SS) and held the whole register tree back by as much.
set settings(trunk_buffer)    BUFx12f_ASAP7_75t_L
set settings(trunk_segment)   150

# Delay stages go in at the root of the earlier side, tile trunk or register
# tree, until the strip's registers and the tiles' registers are within
# half a stage or balance_tolerance. The tile's tree is read from its view
# without derate, so it takes the SDC's late cell derate.
set settings(delay_buffer)    BUFx4_ASAP7_75t_L
set settings(balance_tolerance) 5
set settings(late_derate)     1.05

# Clock skew between the clk pins of neighbouring tiles, the budget that the
# tile's chain ports carry (Design Plan 7.1)
set settings(tile_skew_limit) 15.0

# Leaf drivers whose sinks see a slower edge than this at SS (placement
# estimate) are swapped for the strongest clock buffer.
set settings(leaf_slew_limit) 50
set settings(leaf_buffer)     BUFx12f_ASAP7_75t_R

# A leaf still slower than this is split. Routed, 95 ps here gave 63 ps
# at TT against the sign-off's 60.
set settings(leaf_split_limit) 65

# Port registers later than the mean by more than this (placement estimate)
# move to a leaf near it. The sign-off window is 37 ps, and routing added
# about 17 ps to the spread.
set settings(port_window)     15

# ==========================================================================
# Routing and fill
# ==========================================================================

set settings(layer_adjust)    {M1 0.9 M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set settings(route_iterations) 64

# The ECO reads the wires as the final report does. There the input paths
# read up to 20 ps better than at sign-off, so setup aims 40 ps past zero. Hold
# met at sign-off and is left alone, because its buffers cost the same
# input paths their setup.
set settings(eco_setup_margin) 40
set settings(input_hold_keep) 25
set settings(eco_hold_margin) 5

# On extracted wires, the earlier side of each tile-trunk fork gets a
# slower first buffer if the two sides differ by more than trim_tolerance.
# The west half crosses the window store's channels and came out 16 ps
# late. Trimmed on global routes instead, the forks below the root were
# misjudged by up to 10 ps.
set settings(trim_buffers)    {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
                               BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set settings(trim_tolerance)  2.0

# After the trim, the ECO measures the strip's registers against the tiles'
# registers on its extracted wires (clock_balance.tcl). Where the
# configuration sets routed_balance, delay stages from balance_buffers go in
# at the earlier side's root, at most balance_stages, until the two are
# within balance_tolerance.
set settings(balance_buffers) {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                               BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set settings(balance_stages)  3

set settings(fill_cells)      {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# ==========================================================================
# Configuration's own values
# ==========================================================================

# A configuration gives its own value of a shared setting in own_settings,
# which replaces the value above.
if {[array exists own_settings]} {
  array set settings [array get own_settings]
}
