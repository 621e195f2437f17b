# ==========================================================================
# floorplan.tcl : die, tiles, SRAMs, pins, taps and power grid
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_top_lefs
read_top_liberty
read_verilog $::env(NETLIST)
link_design pst_top
bar_cells
read_constraints

set block [ord::get_db_block]
set tech_db [ord::get_db]

# ==========================================================================
# Outline
# ==========================================================================

proc master_size {name} {
  set master [$::tech_db findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [master_size pst_tile] tile_width tile_height
lassign [master_size fakeram_256x128] store_width store_height
lassign [master_size fakeram_256x64] state_width state_height

set margin  $settings(core_margin)
set channel $settings(tile_channel)
set row_pair 0.54

# The strip is one upright window-store SRAM high plus a band of rows on
# each side. With split banks, the highest SRAM is 42 um.
set split [expr {$settings(sram_orientation) eq "split"}]
set sram_height [expr {$split ? $state_height : $store_height}]
set strip_core [expr {$sram_height + 2 * $settings(strip_band)}]
set strip_height [expr {$row_pair * ceil($strip_core / $row_pair)}]

set row_width  [expr {8 * $tile_width + 7 * $channel}]
set die_width  [expr {$margin + $row_width + $settings(turn_room) + $margin}]
set die_height [expr {2 * $margin + 2 * $tile_height + $strip_height}]
set die_width  [expr {0.216 * ceil($die_width / 0.216)}]
set die_height [expr {0.27 * ceil($die_height / 0.27)}]
set strip_bottom [expr {$margin + $tile_height}]
set strip_top    [expr {$strip_bottom + $strip_height}]

puts [format "floorplan: tile %.3f x %.3f um, strip %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $tile_width $tile_height $strip_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $platform/openRoad/make_tracks.tcl

# The top's M6 tracks take the phase of the tile's own, read from an M6
# signal pin of its abstract, so that tile pins on M4 and M6 can both land on
# tracks. The tile's supply pins keep the kit's phase and are passed over.
proc pin_center_y {master_name layer_name} {
  foreach mterm [[$::tech_db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $layer_name} {
          return [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
  }
}
foreach {layer pitch} {M6 64} {
  set offset [expr {[pin_center_y pst_tile $layer] % $pitch}]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] old_offset
  if {$offset != $old_offset} {
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer -x_offset 0.012 -x_pitch 0.048 -y_offset [expr {$offset / 1000.0}] -y_pitch [expr {$pitch / 1000.0}]
  }
}

# A tile pin left between tracks cannot be reached; each is counted.
proc check_on_track {inst} {
  set off 0
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} { continue }
    lassign [[$::block findTrackGrid $layer] getGridPatternY 0] origin count step
    set box [$term getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step} { incr off }
  }
  if {$off} {
    puts "floorplan: [$inst getName] has $off pins between tracks"
  }
}

# ==========================================================================
# Tiles
# ==========================================================================

# Row A (tiles 0 to 7) lies north of the strip, west to east at R0. Row B
# (tiles 8 to 15) lies south of it, east to west at R180, so that both rows
# face the strip with their south edges and the chain turns at the east end.
set tiles [instances_of pst_tile]
foreach inst $tiles {
  regexp {(\d+)} [$inst getName] -> index
  if {$index < 8} {
    set x [expr {$margin + $index * ($tile_width + $channel)}]
    set y $strip_top
    set orientation R0
  } else {
    set x [expr {$margin + (15 - $index) * ($tile_width + $channel)}]
    set y $margin
    set orientation R180
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set shift [snap_macro_to_tracks [$inst getName] {M5 M4 M6}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $orientation, moved by $shift nm"
  check_on_track $inst
}

# ==========================================================================
# SRAMs
# ==========================================================================

# The window store's banks stand in four pairs at the west end of the
# strip. In a pair, the even bank (MY) and the odd bank (R0) face one
# channel with their pins, and the channel holds both banks' registers.
# Split, the halves pair by bit slice in the same way: half h of bank 2w
# (MY) and half h of bank 2w + 1 (R0) face one channel, which carries the
# slice's shared write data and its selected read data. Pairing the two
# halves of one bank put twice the nets in each channel.
set sram_y [expr {$strip_bottom + ($strip_height - $sram_height) / 2}]
if {$split} {
  set halves {}
  set state_banks {}
  # The database keeps the backslashes of the names' escaped brackets.
  foreach inst [instances_of fakeram_256x64] {
    if {[regexp {g_bank\\?\[(\d+)\\?\].*g_half\\?\[(\d)\\?\]} [$inst getName] -> bank half]} {
      set pair [expr {2 * ($bank / 2) + $half}]
      lappend halves [list [expr {2 * $pair + $bank % 2}] $inst]
    } else {
      lappend state_banks $inst
    }
  }
  set pair_pitch [expr {2 * $state_width + $settings(store_channel) + $settings(split_store_gap)}]
  foreach entry [lsort -integer -index 0 $halves] {
    lassign $entry slot inst
    set x [expr {$margin + $settings(store_west) + ($slot / 2) * $pair_pitch}]
    if {$slot % 2} {
      set x [expr {$x + $state_width + $settings(store_channel)}]
      set orientation R0
    } else {
      set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
    snap_macro_to_tracks [$inst getName]
    $inst setPlacementStatus FIRM
  }
} else {
  set pair_pitch [expr {2 * $store_width + $settings(store_channel) + $settings(store_gap)}]
  set bank 0
  foreach inst [instances_of fakeram_256x128] {
    set pair [expr {$bank / 2}]
    set x [expr {$margin + $settings(store_west) + $pair * $pair_pitch}]
    if {$bank % 2} {
      set x [expr {$x + $store_width + $settings(store_channel)}]
      set orientation R0
    } else {
      set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
    snap_macro_to_tracks [$inst getName]
    $inst setPlacementStatus FIRM
    incr bank
  }
  set state_banks [instances_of fakeram_256x64]
}

# The chain state stands at the east end, pins west towards pst_decide,
# with the turn of the chain east of it. The two banks stand a gap apart,
# because abutted their edge pins left a short the router could not open.
# In the split strip they stand side by side, and the gap between them
# carries the east bank's pins.
set x [expr {$die_width - $margin - $settings(turn_room) - $state_width}]
set y $sram_y
foreach inst $state_banks {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  snap_macro_to_tracks [$inst getName]
  $inst setPlacementStatus FIRM
  if {$split} {
    set x [expr {$x - $state_width - $settings(split_state_gap)}]
  } else {
    set y [expr {$y + $state_height + $settings(state_gap)}]
  }
}

# ==========================================================================
# Pins
# ==========================================================================

# Both streams enter within the strip's height, on the west and east edges.
# The scan ports of a chain go to the edge nearer its column of the die,
# because in functional mode they carry the subread budget both ways.
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} { continue }
  set name [$bterm getName]
  set east_chain [expr {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] \
    && $chain >= $settings(scan_chains) / 2}]
  if {[string match m_axis_* $name] || $east_chain} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set pin_range [format "%.3f-%.3f" [expr {$strip_bottom + 1}] [expr {$strip_top - 1}]]
set_io_pin_constraint -pin_names $west_pins -region left:$pin_range
set_io_pin_constraint -pin_names $east_pins -region right:$pin_range
place_pins -hor_layers M4 -ver_layers M5

# ==========================================================================
# Rows, blockages and taps
# ==========================================================================

cut_rows -halo_width_x $settings(sram_halo) -halo_width_y $settings(tile_halo)

# Rows left in the channels between tiles are too short for taps, and the
# channels must stay free of cells: those rows go, and a blockage holds the
# channel for the placer.
set short_row [expr {2 * $channel * [$block getDbUnitsPerMicron]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $short_row} {
    odb::dbRow_destroy $row
  }
}

set microns_to_dbu [$block getDbUnitsPerMicron]
proc blockage {x1 y1 x2 y2} {
  set dbu $::microns_to_dbu
  odb::dbBlockage_create $::block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
for {set column 0} {$column < 7} {incr column} {
  set x1 [expr {$margin + ($column + 1) * $tile_width + $column * $channel}]
  set x2 [expr {$x1 + $channel}]
  blockage $x1 $strip_top $x2 [expr {$die_height - $margin}]
  blockage $x1 $margin $x2 $strip_bottom
}
blockage [expr {$margin + $row_width}] $strip_top [expr {$die_width - $margin}] [expr {$die_height - $margin}]
blockage [expr {$margin + $row_width}] $margin [expr {$die_width - $margin}] $strip_bottom

tapcell \
  -distance $settings(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# ==========================================================================
# Power grid
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M8 and M9 straps sit under the bumps: VDD straps on the line through
# each VDD bump centre and one mesh pitch either side, VSS straps half a
# pitch away. At a pitch of 6.25 um two VSS straps pass under each VSS bump;
# at 50/9 um the VSS bumps are centred on three straps of their own.
set mesh_pitch $settings(mesh_pitch)
set mesh_width $settings(mesh_width)
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set vdd_line [expr {$settings(bump_pitch) / 2}]
# The offset is measured from the core edge to the centre of the first
# strap, which pdngen gives to VSS.
set mesh_offset [expr {fmod($vdd_line - $mesh_pitch / 2 - $margin + 10 * $mesh_pitch, $mesh_pitch)}]

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $settings(m5_width) -spacing $settings(m5_spacing) \
  -pitch $settings(m5_pitch) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $settings(m6_width) -spacing $settings(m6_spacing) \
  -pitch $settings(m6_pitch) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $settings(m7_width) -spacing $settings(m7_spacing) \
  -pitch $settings(m7_pitch) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get a cut pitch of their own, because the default arrays
# break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $settings(m67_cut_pitch) $settings(m67_cut_pitch)]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $settings(m78_cut_pitch) $settings(m78_cut_pitch)]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $settings(m89_cut_pitch) $settings(m89_cut_pitch)]

# The tiles' supply pins are M6 straps, joined by the M7 straps above.
define_pdn_grid -name tiles -macro -cells pst_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [list $settings(m67_cut_pitch) $settings(m67_cut_pitch)]

# Upright SRAMs have M4 supply bars, crossed by M5 straps of their own.
define_pdn_grid -name srams -macro -cells $settings(srams) \
  -halo [lrepeat 4 $settings(sram_halo)]
add_pdn_stripe -grid srams -layer M5 -width $settings(m5_width) -spacing $settings(m5_spacing) \
  -pitch $settings(sram_strap_pitch) -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ==========================================================================
# Figures
# ==========================================================================

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set twin [$tech_db findMaster SDFHx${size}_$suffix]
    set cell_area [expr {$cell_area + [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set free_area [expr {$core_area - $macro_area}]
set figures [open $build/floorplan.txt w]
foreach {name value} [list \
    die_width_um $die_width die_height_um $die_height aspect [expr {$die_width / $die_height}] \
    strip_height_um $strip_height tile_channel_um $channel store_channel_um $settings(store_channel) \
    turn_room_um $settings(turn_room) sram_orientation $settings(sram_orientation) \
    macro_area_um2 $macro_area cell_area_um2 $cell_area \
    utilization_pct [expr {100 * ($macro_area + $cell_area) / $core_area}] \
    strip_utilization_pct [expr {100 * $cell_area / $free_area}]] {
  puts $figures [format "%-22s %s" $name $value]
  puts [format "floorplan: %-22s %s" $name $value]
}
close $figures

save_stage floorplan
