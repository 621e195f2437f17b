# ==========================================================================
# place.tcl : scan swap, placement, scan stitch and repair
# ==========================================================================

source [file dirname [info script]]/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set tech_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ==========================================================================
# Scan swap
# ==========================================================================

# The twins have other pins (SE, SI), so each flop is made anew under its
# own name and its nets are joined again. SI stays open until the stitch.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} {
    continue
  }
  set twin [$tech_db findMaster SDFHx${size}_$suffix]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
global_connect

# ==========================================================================
# Input buffer fence
# ==========================================================================

# The input buffer stands between the west pins and the window store, so
# that s_axis_tvalid and s_axis_tlast reach its ready register over a short
# wire. Left free, the placer spread it over 190 um of the strip.
set strip_south 0
set strip_north [[$block getCoreArea] yMax]
foreach tile [instances_of pst_tile] {
  set box [$tile getBBox]
  if {[$tile getOrient] eq "R180"} {
    set strip_south [expr {max($strip_south, [$box yMax])}]
  } else {
    set strip_north [expr {min($strip_north, [$box yMin])}]
  }
}
set fence_west [[$block getCoreArea] xMin]
set fence_east [expr {$fence_west + round($settings(stream_fence_width) * $dbu)}]
set fence [odb::dbRegion_create $block stream_buffer]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence $fence_west [expr {$strip_south + round($settings(tile_halo) * $dbu)}] \
  $fence_east [expr {$strip_north - round($settings(tile_halo) * $dbu)}]
set group [odb::dbGroup_create $fence stream_buffer]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match u_stream_buffer.* [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
foreach name $settings(stream_fence_extra) {
  $group addInst [$block findInst $name]
  incr fenced
}
puts "input buffer fence: $fenced cells, [microns [expr {$fence_east - $fence_west}]] um wide"

# ==========================================================================
# Store registers at the channels
# ==========================================================================

# With split banks, each pair of halves has its own copy of the store's
# enables, well and read select. The copies of a pair are fenced at the top
# of that pair's channel, beside the halves' address and enable pins, so that
# no register drives halves across the strip. A fence over the whole channel
# kept the read select and write data out of it, and legalisation failed.
# Fencing the write buffer's slices there as well cut the crowding over the
# store but cost the strip's control 28 ps of setup.
if {$settings(sram_orientation) eq "split"} {
  set channels {}
  foreach inst [instances_of fakeram_256x64] {
    if {![regexp {g_bank\\?\[(\d+)\\?\].*g_half\\?\[(\d)\\?\]} [$inst getName] -> bank half]} {
      continue
    }
    set pair [expr {2 * ($bank / 2) + $half}]
    set box [$inst getBBox]
    if {$bank % 2} {
      dict set channels $pair east [$box xMin]
    } else {
      dict set channels $pair west [$box xMax]
    }
    dict set channels $pair south [$box yMin]
    dict set channels $pair north [$box yMax]
  }
  set halo [expr {round($settings(sram_halo) * $dbu)}]
  dict for {pair edges} $channels {
    set north [dict get $edges north]
    set region [odb::dbRegion_create $block store_pair_$pair]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[dict get $edges west] + $halo}] \
      [expr {$north - round($settings(store_copy_height) * $dbu)}] [expr {[dict get $edges east] - $halo}] $north
    set copies($pair) [odb::dbGroup_create $region store_pair_$pair]
  }
  set fenced 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_ingress\.store_(?:enable|write)\\?\[(\d+)\\?\]} $name -> pair]
        || [regexp {^u_ingress\.u_window_store\.read_odd\\?\[(\d+)\\?\]} $name -> pair]} {
    } elseif {[regexp {^u_ingress\.store_well\\?\[(\d+)\\?\]} $name -> bit]} {
      set pair [expr {$bit / 9}]
    } else {
      continue
    }
    $copies($pair) addInst $inst
    incr fenced
  }
  puts "store copies fenced: $fenced registers in [dict size $channels] channels"
}

# ==========================================================================
# Global placement
# ==========================================================================

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
global_placement \
  -timing_driven \
  -density $settings(place_density) \
  -random_seed $settings(seed)

# ==========================================================================
# Output valid
# ==========================================================================

# The port copy of the output valid takes the rst_n pin (Design Plan,
# section 5). The timing-driven placer pulled it up to 320 um west towards
# the pin, and m_axis_tvalid and m_axis_tlast then missed. It is put at the
# height of the egress's registers, valid_offset um west of the core's east
# edge. A fence there kept every other cell out of its band.
set valid {}
set egress_y {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $settings(valid_cells) $name]} {
    lappend valid $inst
  } elseif {[string match u_egress.* $name] && [[$inst getMaster] isSequential]} {
    lappend egress_y [lindex [$inst getLocation] 1]
  }
}
if {[llength $valid] != 1 || ![llength $egress_y]} {
  error "output valid: [llength $valid] cells match $settings(valid_cells), where one is the register"
}
set valid_x [expr {[[$block getCoreArea] xMax] - round($settings(valid_offset) * $dbu)}]
set valid_y [expr {round(double([tcl::mathop::+ {*}$egress_y]) / [llength $egress_y])}]
puts [format "output valid: from %.1f to %.1f um, at %.1f um" [microns [lindex [[lindex $valid 0] getLocation] 0]] \
  [microns $valid_x] [microns $valid_y]]
[lindex $valid 0] setLocation $valid_x $valid_y

# ==========================================================================
# Scan stitch
# ==========================================================================

# The die is cut into four columns, one chain each. A chain enters from its
# port, runs through the chains of the four tiles above and below its
# column, returns to the strip and visits the column's flops in bands of
# four rows, west to east and back. A lockup latch (transparent while the
# clock is low) stands wherever the chain crosses into or out of the tiles,
# so that the tiles' later clock cannot cost hold at either crossing.
set chains $settings(scan_chains)
set die_width [[$block getDieArea] xMax]
set column_width [expr {double($die_width) / $chains}]
set band [expr {4 * 0.27 * $dbu}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops($chain) {}
  set tiles($chain) {}
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  if {$master eq "pst_tile"} {
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set chain [expr {min($chains - 1, int($center / $column_width))}]
    regexp {(\d+)} [$inst getName] -> index
    set key [expr {$index < 8 ? $index : 31 - $index}]
    lappend tiles($chain) [list $key $inst]
  } elseif {[string match SDFH* $master]} {
    set chain [expr {min($chains - 1, int($x / $column_width))}]
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops($chain) [list $row $key $inst]
  }
}

set clock_net [[$block findBTerm clk] getNet]
set latch_master [$tech_db findMaster $settings(lockup_latch)]
set buffer_master [$tech_db findMaster BUFx2_ASAP7_75t_R]

proc lockup {name source location} {
  set latch [odb::dbInst_create $::block $::latch_master $name]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $::clock_net
  set net [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $net
}

proc port_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc distance {inst location} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set tile_list [lmap entry [lsort -integer -index 0 $tiles($chain)] { lindex $entry 1 }]
  set flop_list [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($chain)]] { lindex $entry 2 }]

  # The chain ends at the flop nearest its scan_out port.
  set out_location [port_location "scan_out\[$chain\]"]
  set last 0
  for {set index 1} {$index < [llength $flop_list]} {incr index} {
    if {[distance [lindex $flop_list $index] $out_location] < [distance [lindex $flop_list $last] $out_location]} {
      set last $index
    }
  }
  set flop_list [concat [lreplace $flop_list $last $last] [list [lindex $flop_list $last]]]

  # Into the tiles
  # The entry latch stands at the scan_in port: the port keeps the subread
  # budget in functional mode, and the long wire on to the tile is a
  # shift-only path.
  set source [lockup scan_lockup_in_$chain $source [port_location "scan_in\[$chain\]"]]
  foreach tile $tile_list {
    foreach segment {0 1} {
      set scan_in [$tile findITerm "scan_in\[$segment\]"]
      $scan_in disconnect
      $scan_in connect $source
      set scan_out [$tile findITerm "scan_out\[$segment\]"]
      set source [$scan_out getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_tile_[$tile getId]_$segment"]
        $scan_out connect $source
      }
    }
  }

  # Out of the tiles, through the column's flops
  set source [lockup scan_lockup_out_$chain $source [[lindex $tile_list end] getLocation]]
  foreach flop $flop_list {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The tie is cut and a buffer drives the port
  # from the last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}$out_location
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $tile_list] tiles, [llength $flop_list] flops"
}

# Ties left with no load go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [llength [[$iterm getNet] getITerms]]
      incr loads [llength [[$iterm getNet] getBTerms]]
    }
  }
  if {$loads <= 1} {
    odb::dbInst_destroy $inst
  }
}
global_connect

# ==========================================================================
# Repair
# ==========================================================================

# Every input pin gets a single load beside the die's edge. In the fence the
# input buffer's registers stand close enough to the pins that repair left
# six data pins on flop inputs.
buffer_ports -inputs -buffer_cell $settings(port_buffer)

# The rst_n pin's path to the output valid (reset_path.tcl)
if {$settings(reset_path_cell) ne ""} {
  source [file dirname [info script]]/reset_path.tcl
  reset_path_chain rst_n $settings(valid_cells) $settings(reset_path_cell) $settings(reset_path_spacing) \
    $settings(port_buffer)
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
bar_cells $settings(repair_slvt)
repair_timing -setup -setup_margin $settings(setup_margin)
bar_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}

save_stage place
