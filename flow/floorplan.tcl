# ==========================================================================
# floorplan.tcl : outline, rows, tracks and pins from the netlist
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_kit_lefs
read_kit_liberty $settings(repair_corners)
read_verilog $::env(NETLIST)
link_design $design
bar_cells
read_constraints

# ==========================================================================
# Outline
# ==========================================================================

# The core is sized from the netlist with every flop counted as its scan
# twin, plus the growth that taps, the clock tree and repair will bring.
set block [ord::get_db_block]
set tech_db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set master [$tech_db findMaster SDFHx${size}_$suffix]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}
set core_area [expr {$cell_area * $settings(growth) / $settings(utilization)}]

set site_width 0.054
set row_height 0.27
set row_pair [expr {2 * $row_height}]
set core_height [expr {$row_pair * round(sqrt($core_area / $settings(aspect)) / $row_pair)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]
if {[info exists settings(core_size)]} {
  lassign $settings(core_size) core_width core_height
}
set margin $settings(core_margin)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "cell area %.1f um2 with scan flops, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

# M6 tracks in the phase of M4
# The kit's M6 tracks (16 nm offset, 64 nm pitch) lie 4 nm off the M4 tracks
# (12 nm, 48 nm) modulo 16 nm. A turned copy mirrors the pin heights, so no
# position of it puts both layers' pins on the top's tracks. M6 is moved onto
# the M4 phase, after which the top can snap R0 and R180 copies alike.
set m6_layer [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6_layer]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $settings(m6_track_offset) -y_pitch 0.064

# ==========================================================================
# Chain pins, west and east
# ==========================================================================

# Each west port faces its east partner at the same height (west_h_in and
# east_h_out, west_h_out and east_h_in), so the tiles of a row join by
# straight wires and the tiles of the second row, turned 180 degrees, too.
# Slots alternate between M4 and M6.
proc partner {west} {
  set east [string map {west_ east_} $west]
  if {[string match *_in* $east]} {
    return [string map {_in _out} $east]
  }
  return [string map {_out _in} $east]
}

proc ports_by_bit {pattern} {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  return [lsort -dictionary $names]
}

# Chain pins reach deeper than the least length, because the top's router
# ends its wires up to 13 nm past a short pin, into the abstract's blockage.
set slot 0
foreach group {q_in r_out h_in h_out e_in f_out shadow_q_in shadow_r_out} {
  foreach west [ports_by_bit west_${group}*] {
    set layer [lindex $settings(chain_layers) [expr {$slot % 2}]]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $microns}]
    set size [list $settings(chain_pin_length) $width]
    set y [expr {$settings(chain_start) + ($slot / 2) * $settings(chain_pitch)}]
    place_pin -pin_name $west -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
    place_pin -pin_name [partner $west] -layer $layer -location [list $die_width $y] -pin_size $size \
      -force_to_die_boundary
    incr slot
  }
}
puts "chain pins: $slot pairs, highest at [format %.3f [expr {$settings(chain_start) + (($slot - 1) / 2) * $settings(chain_pitch)}]] um"

# ==========================================================================
# South pins
# ==========================================================================

# clk sits at the middle of the south edge. Broadcast, reset and scan inputs
# fill to the west of it and results and scan outputs to the east. A pin
# that would fall on an M5 strap moves by half a step.
proc clear_of_straps {x} {
  global settings margin
  set half [expr {$settings(m5_width) + $settings(m5_spacing) / 2.0}]
  set phase [expr {fmod($x - $margin - $settings(m5_offset) + $settings(m5_pitch), $settings(m5_pitch))}]
  if {$phase < $half + 0.3 || $phase > $settings(m5_pitch) - 0.3} {
    return [expr {$x + $settings(south_pitch) / 2.0}]
  }
  return $x
}

set middle [expr {$site_width * round($die_width / 2.0 / $site_width)}]
place_pin -pin_name clk -layer $settings(south_layer) -location [list $middle 0] -force_to_die_boundary

set west_side {}
foreach pattern {scan_in* scan_en rst_n bcast_run bcast_swap bcast_drain bcast_shift bcast_phase* bcast_match* bcast_mismatch* bcast_gap_open* bcast_gap_extend*} {
  lappend west_side {*}[ports_by_bit $pattern]
}
set east_side {}
foreach pattern {scan_out* result_valid result_alignment* result_score* result_move* result_cell*} {
  lappend east_side {*}[ports_by_bit $pattern]
}

set step 1
foreach name $west_side {
  set x [clear_of_straps [expr {$middle - $step * $settings(south_pitch)}]]
  place_pin -pin_name $name -layer $settings(south_layer) -location [list $x 0] -force_to_die_boundary
  incr step
}
set step 1
foreach name $east_side {
  set x [clear_of_straps [expr {$middle + $step * $settings(south_pitch)}]]
  place_pin -pin_name $name -layer $settings(south_layer) -location [list $x 0] -force_to_die_boundary
  incr step
}

# Every port must now have a place.
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports have no place"
}

save_stage floorplan
