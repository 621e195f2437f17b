# ==========================================================================
# pst_tile_1500.settings.tcl : layout settings of the 1.5 GHz tile
# ==========================================================================

# ==========================================================================
# Libraries
# ==========================================================================

# SLVT is left for repair only, to hold it under a third of the cells.
set settings(flavours)        {R L}
set settings(repair_flavours) {R L SL}
set settings(repair_corners)  {SS FF}

# ==========================================================================
# Floorplan
# ==========================================================================

set settings(utilization)     0.72
set settings(aspect)          1.5
set settings(growth)          1.04
set settings(core_margin)     1.08
# The grade keeps the released tile's outline, so that it drops into the
# derivative's top unchanged.
set settings(core_size)       {62.856 42.120}
# M1 holds the cells' pins: router wires on it broke V0.M1.AUX.3 beside a
# cell's via once the chain pins changed, so signals start on M2.
set settings(signal_layers)   M2-M6
set settings(clock_layers)    M4-M6

# Chain pins sit in a band above the south edge, at the same heights on the
# west and east edges, so that abutting tiles join by straight wires.
set settings(chain_layers)    {M4 M6}
set settings(chain_start)     2.112
set settings(chain_pitch)     0.192
set settings(chain_pin_length) 0.216
set settings(m6_track_offset) 0.012
set settings(south_layer)     M5
set settings(south_pitch)     0.864

# ==========================================================================
# Taps and grid
# ==========================================================================

set settings(tap_distance)    25
set settings(rail_width)      0.018
# The tile holds its own drop to 0.4% with the supply fed at the M6 pins,
# and most of it lies in the M1/M2 rails between M5 straps, so the M5 straps
# are wide and close. The band of chain pins has no M6 strap.
set settings(m5_width)        0.312
set settings(m5_spacing)      0.072
set settings(m5_pitch)        2.16
set settings(m5_offset)       1.08
set settings(m6_width)        0.288
set settings(m6_spacing)      0.096
set settings(m6_pitch)        5.4
set settings(m6_offset)       12.0

# ==========================================================================
# Placement
# ==========================================================================

set settings(place_density)   0.74
set settings(seed)            1
set settings(scan_chains)     2

# ==========================================================================
# Repair and clock tree
# ==========================================================================

set settings(setup_margin)    10
set settings(hold_margin)     10
set settings(max_skew)        25
# LVT, as the top's trunk and register tree of the grade
set settings(clock_buffers)   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set settings(clock_root)      BUFx12f_ASAP7_75t_L

# ==========================================================================
# Routing
# ==========================================================================

set settings(layer_adjust)    {M1 0.9 M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2}
set settings(route_iterations) 64

# ==========================================================================
# Fill
# ==========================================================================

set settings(fill_cells)      {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
