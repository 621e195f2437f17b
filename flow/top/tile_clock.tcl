# ==========================================================================
# tile_clock.tcl : matched clock branches to the tiles, balanced to the tree
# ==========================================================================

# Sourced by cts.tcl after the register tree is built, with the tiles' clk
# pins in tile_clock_pins, disconnected, and parasitics estimated.

set trunk_master [[ord::get_db] findMaster $settings(trunk_buffer)]
set delay_master [[ord::get_db] findMaster $settings(delay_buffer)]
set trunk_count 0

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Buffer at (x, y) um on the input net, driving a new clock net
proc trunk_buffer {master x y input {prefix tile_clk}} {
  global block trunk_count
  set dbu [$block getDbUnitsPerMicron]
  set x [free_spot $x $y]
  set inst [odb::dbInst_create $block $master "${prefix}_buf_$trunk_count"]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${prefix}_net_$trunk_count"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  incr trunk_count
  return $net
}

# Nearest x in a row at height y, so that no buffer lands on a macro
proc free_spot {x y} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] > $y || [microns [$box yMax]] <= $y} { continue }
    set spot [expr {min(max($x, [microns [$box xMin]] + 1.0), [microns [$box xMax]] - 2.0)}]
    if {$best eq "" || abs($spot - $x) < abs($best - $x)} {
      set best $spot
    }
  }
  if {$best eq ""} {
    error "tile clock: no row at y = $y"
  }
  return $best
}

# Repeaters along an L from (x0, y0) to (x1, y1), across at y0 and then
# up or down at x1
proc trunk_arm {net x0 y0 x1 y1} {
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $::settings(trunk_segment))))}]
  for {set segment 1} {$segment < $segments} {incr segment} {
    set run [expr {$length * $segment / $segments}]
    if {$run <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $run : -$run)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? $run - $across : $across - $run)}]
    }
    set net [trunk_buffer $::trunk_master $x $y $net]
  }
  return $net
}

# ==========================================================================
# Columns
# ==========================================================================

# The north and south tile of a column have their clk pins at one x, so a
# buffer midway between them in the strip feeds both on equal wire. Where
# that spot lies on an SRAM, the buffer moves along the row to its edge.
set columns [dict create]
foreach pin $tile_clock_pins {
  lassign [pin_center $pin] x y
  dict lappend columns [format %.1f $x] [list $pin $y]
}

set nodes {}
foreach key [lsort -real [dict keys $columns]] {
  set pins [dict get $columns $key]
  set ys [lmap entry $pins { lindex $entry 1 }]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set x [free_spot $key $y]
  lappend nodes [dict create x $x y $y pins [lmap entry $pins { lindex $entry 0 }] children {}]
  puts [format "tile clock: column at x %.2f um, %d tiles, buffer at %.2f %.2f um" \
    $key [llength $pins] $x $y]
}

# ==========================================================================
# Matched tree over the columns
# ==========================================================================

# The upper branches run along the lowest row that spans every column,
# clear of the SRAMs. Each parent lies where its two arms are equally long.
set west_x [tcl::mathfunc::min {*}[lmap node $nodes { dict get $node x }]]
set east_x [tcl::mathfunc::max {*}[lmap node $nodes { dict get $node x }]]
set trunk_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMin]] > $west_x || [microns [$box xMax]] < $east_x} { continue }
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$trunk_y eq "" || $y < $trunk_y} {
    set trunk_y $y
  }
}
while {[llength $nodes] > 1} {
  if {[llength $nodes] % 2} {
    error "tile clock: [llength $nodes] branches cannot be paired"
  }
  set parents {}
  foreach {west east} $nodes {
    set west_rise [expr {abs([dict get $west y] - $trunk_y)}]
    set east_rise [expr {abs([dict get $east y] - $trunk_y)}]
    set x [expr {([dict get $west x] + [dict get $east x] + $east_rise - $west_rise) / 2}]
    lappend parents [dict create x $x y $trunk_y pins {} children [list $west $east]]
  }
  set nodes $parents
}
set root [lindex $nodes 0]

proc build_branch {node input} {
  set net [trunk_buffer $::trunk_master [dict get $node x] [dict get $node y] $input]
  foreach pin [dict get $node pins] {
    $pin connect $net
  }
  foreach child [dict get $node children] {
    set arm [trunk_arm $net [dict get $node x] [dict get $node y] [dict get $child x] [dict get $child y]]
    build_branch $child $arm
  }
}

# The root stands at the port's height, and its arms run across over the
# SRAMs before they turn down to the trunk line. With the feed from the
# port on the trunk line, the router took the west arm through that
# crowded channel in jogs, 8 ps slower than the east arm.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set register_loads [$port_net getITerms]
lassign [pin_center $clock_port] port_x port_y
dict set root y $port_y

set net [trunk_buffer $trunk_master $port_x $port_y $port_net]
set trunk_head [[[$net getFirstOutput] getInst] findITerm A]
set net [trunk_arm $net $port_x $port_y [dict get $root x] $port_y]
build_branch $root $net

puts "tile clock: $trunk_count buffers from the clk port to [llength $tile_clock_pins] tiles"
estimate_parasitics -placement

# ==========================================================================
# Balance against the register tree
# ==========================================================================

# The tile's view gives the earliest and latest clock arrival at its
# registers (min and max clock tree path); tile_insertion (clock_balance.tcl)
# takes their midpoint at the branch slew, which stands for the tile's own
# tree. It is scaled by the late cell derate, because the arrivals below
# are late ones.
proc mean_arrival {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set tile_pins [lmap iterm $tile_clock_pins { get_pins "[[$iterm getInst] getName]/clk" }]
set register_pins {}
foreach inst [$block getInsts] {
  if {[register_master [$inst getMaster]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend register_pins [get_pins "[$inst getName]/CLK"]
  }
}

proc balance_offset {} {
  global tile_pins register_pins settings
  set slew [tcl::mathfunc::max {*}[lmap pin $tile_pins { get_property $pin slew_max }]]
  set tiles [expr {[mean_arrival $tile_pins] + $settings(late_derate) * [tile_insertion $slew]}]
  return [expr {[mean_arrival $register_pins] - $tiles}]
}

# Delay goes in at the root of whichever side is early: ahead of the tile
# trunk, or ahead of the register tree's root.
proc delay_root {load prefix} {
  lassign [[$load getInst] getLocation] x y
  set input [$load getNet]
  $load disconnect
  set net [trunk_buffer $::delay_master [microns $x] [microns $y] $input $prefix]
  $load connect $net
}

set offset [balance_offset]
puts [format "tile clock: strip registers %+.1f ps from the tiles' registers before balancing" $offset]
set step 0.0
set added 0
while {abs($offset) > max($settings(balance_tolerance), $step / 2) && $added < 40} {
  if {$offset > 0} {
    delay_root $trunk_head tile_clk_delay
  } else {
    foreach load $register_loads {
      delay_root $load register_clk_delay
    }
  }
  estimate_parasitics -placement
  set next [balance_offset]
  set step [expr {abs($next - $offset)}]
  set offset $next
  incr added
}
puts [format "tile clock: %d delay stages, strip registers %+.1f ps from the tiles' registers" $added $offset]
foreach pin $tile_pins {
  puts [format "tile clock: %s arrival %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
