# ==========================================================================
# clock_gate.tcl : SRAM clock gates added to the routed derivative
# ==========================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

read_top_lefs
read_top_corners $settings(repair_corners)
read_db $::env(ECO_START)/final.odb
bar_cells
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $settings(signal_layers) -clock $settings(eco_clock_layers)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------------

# Late arrival at SS and early arrival at FF of a pin, in ps
proc arrival_pair {pin} {
  set pin [get_pins $pin]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc slew_of {pin} {
  return [get_property [get_pins $pin] slew_max]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers that launch the SRAM's inputs and capture its outputs, by their
# clock pins
proc sram_register_clocks {macro_name} {
  set found {}
  foreach pin_pattern {ce_in we_in addr_in* wd_in*} {
    set cells [get_fanin -flat -startpoints_only -only_cells -to [get_pins "$macro_name/$pin_pattern"]]
    lappend found {*}$cells
  }
  lappend found {*}[get_fanout -flat -endpoints_only -only_cells -from [get_pins "$macro_name/rd_out*"]]
  set clocks {}
  foreach cell [lsort -unique $found] {
    set master [get_property $cell ref_name]
    if {![string match *DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clocks [get_full_name $pin]
      }
    }
  }
  return $clocks
}

# Free stretches of each row near a point, as {distance row x}, for a cell
# of the given width in sites
proc free_spots {x y sites limit} {
  global block dbu
  set limit_dbu [expr {round($limit * $dbu)}]
  set spots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $limit_dbu} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set window_low  [expr {max([$box xMin], $x - $limit_dbu)}]
    set window_high [expr {min([$box xMax], $x + $limit_dbu)}]
    if {$window_high <= $window_low} {
      continue
    }
    set taken {}
    foreach box_coords $::occupied {
      lassign $box_coords x_low y_low x_high y_high
      if {$y_high <= [$box yMin] || $y_low >= [$box yMax] || $x_high <= $window_low || $x_low >= $window_high} {
        continue
      }
      lappend taken [list $x_low $x_high]
    }
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      if {[$blockage_box yMax] <= [$box yMin] || [$blockage_box yMin] >= [$box yMax]} {
        continue
      }
      lappend taken [list [$blockage_box xMin] [$blockage_box xMax]]
    }
    set width [expr {$sites * $site_width}]
    set first [expr {$origin + int(ceil(double($window_low - $origin) / $site_width)) * $site_width}]
    for {set left $first} {$left + $width <= $window_high} {incr left $site_width} {
      set right [expr {$left + $width}]
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set center_x [expr {$left + $width / 2}]
      set distance [expr {hypot($center_x - $x, $row_y - $y) / $dbu}]
      if {$distance <= $limit} {
        lappend spots [list $distance $row $left]
      }
    }
  }
  return [lsort -real -index 0 $spots]
}

proc place_at {inst row left} {
  $inst setOrient [$row getOrient]
  $inst setLocation $left [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  lappend ::occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# --------------------------------------------------------------------------
# The SRAMs and their leaves, on the start database
# --------------------------------------------------------------------------

set srams [instances_of fakeram_256x64]
if {[llength $srams] != 18} {
  error "expected 18 fakeram_256x64, found [llength $srams]"
}

# Fill comes out, so that the gates find free sites. It is placed again
# after routing.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "fill removed: $fill_removed cells"

# Arrivals are compared on one estimate before and after: the placement
# estimate while gates and leaves are sized, and the global route's once
# the changed nets are routed.
proc record_arrivals {key} {
  global srams sram before
  foreach macro $srams {
    set name [$macro getName]
    foreach pin [concat [list $name/clk] $sram($name,sinks) $sram($name,registers)] {
      set before($key,$pin) [arrival_pair $pin]
    }
    set before($key,$name,slew) [slew_of $name/clk]
  }
}

foreach macro $srams {
  set name  [$macro getName]
  set clock [$macro findITerm clk]
  set leaf_net [$clock getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  set sram($name,leaf) $leaf
  set sram($name,leaf_cell) [[$leaf getMaster] getName]
  set sram($name,parent) [[$leaf findITerm A] getNet]
  set sram($name,enable) [[$macro findITerm ce_in] getNet]
  set sram($name,sinks) {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $macro} {
      lappend sram($name,sinks) [pin_name $iterm]
    }
  }
  set sram($name,registers) [sram_register_clocks $name]
  set parent_name [$sram($name,parent) getName]
  if {![info exists parent($parent_name)]} {
    set parent($parent_name) {}
    foreach iterm [$sram($name,parent) getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set branch [$iterm getInst]
      set output [$branch findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend parent($parent_name) [pin_name $iterm]
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getType] ne "BLOCK"} {
          lappend parent($parent_name) [pin_name $sink]
        }
      }
    }
  }
  set sram($name,parent_name) $parent_name
}

# Registers under each parent, compared as the SRAM pins are
proc record_parents {key} {
  global parent before
  foreach parent_name [array names parent] {
    foreach pin $parent($parent_name) {
      set before($key,$pin) [arrival_pair $pin]
    }
  }
}

# The start on extracted wires, for the routed stage to compare with
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
record_arrivals extracted
record_parents extracted
set record [open $build/clock_gate_start.tcl w]
foreach key [lsort [array names before extracted,*]] {
  puts $record [list set start_arrival([string range $key 10 end]) $before($key)]
}
foreach macro $srams {
  set name [$macro getName]
  puts $record [list set sram($name,leaf_name) [$sram($name,leaf) getName]]
  puts $record [list set sram($name,sinks) $sram($name,sinks)]
  puts $record [list set sram($name,registers) $sram($name,registers)]
  puts $record [list set sram($name,parent_name) $sram($name,parent_name)]
}
foreach parent_name [lsort [array names parent]] {
  puts $record [list set parent($parent_name) $parent($parent_name)]
}
close $record
foreach corner $settings(repair_corners) {
  puts "start, extracted, corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}

estimate_parasitics -placement
record_arrivals placement
global_route -start_incremental
estimate_parasitics -global_routing
record_arrivals route
foreach corner $settings(repair_corners) {
  puts "start, global route estimate, corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
foreach macro $srams {
  set name [$macro getName]
  puts [format "start %s: leaf %s (%s), %d other sinks, %d registers at its pins, clk %.1f ps SS %.1f ps FF, slew %.1f ps (global route estimate)" \
    $name [$sram($name,leaf) getName] $sram($name,leaf_cell) [llength $sram($name,sinks)] [llength $sram($name,registers)] \
    {*}$before(route,$name/clk) $before(route,$name,slew)]
}

# --------------------------------------------------------------------------
# Gates
# --------------------------------------------------------------------------

# The gate's clock tap: "parent" (the leaf's input net), "leaf" (the leaf's
# own net) or "driver" (a driver of the gates' own, a copy of the parent's
# driver beside it on the same input net, so that no parent net gains a
# pin). GATE_TAP in the environment overrides the setting for a
# trial in a build folder of its own.
set gate_tap $settings(gate_tap)
if {[info exists ::env(GATE_TAP)] && $::env(GATE_TAP) ne ""} {
  set gate_tap $::env(GATE_TAP)
}
if {$gate_tap ni {parent leaf driver}} {
  error "gate tap is $gate_tap, not parent, leaf or driver"
}
puts "gate tap: $gate_tap"

global_route -start_incremental

# Cells in the band of the SRAM clock pins, for the search of free sites
set band_low  1e12
set band_high -1e12
foreach macro $srams {
  set pin_box [[$macro findITerm clk] getBBox]
  set band_low  [expr {min($band_low, [$pin_box yMin] - ($settings(gate_distance) + 1) * $dbu)}]
  set band_high [expr {max($band_high, [$pin_box yMax] + ($settings(gate_distance) + 1) * $dbu)}]
}
# With drivers of their own, the band also holds the parents' drivers.
if {$gate_tap eq "driver"} {
  foreach macro $srams {
    set box [[[$sram([$macro getName],parent) getFirstOutput] getInst] getBBox]
    set band_low  [expr {min($band_low, [$box yMin] - ($settings(driver_distance) + 1) * $dbu)}]
    set band_high [expr {max($band_high, [$box yMax] + ($settings(driver_distance) + 1) * $dbu)}]
  }
}
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The candidates, widest first: each gate takes the first that finds free
# sites, and is sized below among those that fit there.
set tie_master [[ord::get_db] findMaster $settings(gate_tie)]
set tie_sites  [expr {[$tie_master getWidth] / [[$tie_master getSite] getWidth]}]
proc sites_of {cell} {
  set master [[ord::get_db] findMaster $cell]
  return [expr {[$master getWidth] / [[$master getSite] getWidth]}]
}

# The gates' own driver of a parent: the parent's driver copied, on its
# input net, in the free sites nearest it that also take the widest size of
# its kind, so that the routed stage may size it. One serves every gate of
# the parent.
proc gate_driver_net {name} {
  global sram block settings gate_driver dbu
  set parent_net $sram($name,parent)
  set key [$parent_net getName]
  if {[info exists gate_driver($key)]} {
    return $gate_driver($key)
  }
  set parent_driver [[$parent_net getFirstOutput] getInst]
  set master [$parent_driver getMaster]
  set flavour [lindex [split [$master getName] _] end]
  set widest 0
  foreach size $settings(driver_cells) {
    if {[[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour] ne "NULL"} {
      set widest [expr {max($widest, [sites_of ${size}_ASAP7_75t_$flavour])}]
    }
  }
  set box [$parent_driver getBBox]
  set spots [free_spots [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $widest $settings(driver_distance)]
  if {![llength $spots]} {
    error "no $widest free sites for the gates' driver of $key within $settings(driver_distance) um"
  }
  lassign [lindex $spots 0] distance row left
  set driver [odb::dbInst_create $block $master [$parent_driver getName]_gates]
  place_at $driver $row $left
  set site_width [[$row getSite] getWidth]
  set driver_box [$driver getBBox]
  lappend ::occupied [list [$driver_box xMin] [$driver_box yMin] [expr {[$driver_box xMin] + $widest * $site_width}] [$driver_box yMax]]
  set net [odb::dbNet_create $block ${key}_gates]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$parent_driver findITerm A] getNet]
  [$driver findITerm Y] connect $net
  set gate_driver($key) $net
  puts [format "driver %s (%s) at (%.3f, %.3f) um, %.2f um from %s, room for %d sites, on %s" [$driver getName] \
    [$master getName] [microns [lindex [$driver getLocation] 0]] [microns [lindex [$driver getLocation] 1]] $distance \
    [$parent_driver getName] $widest [[[$parent_driver findITerm A] getNet] getName]]
  return $net
}

foreach macro $srams {
  set name   [$macro getName]
  set prefix [string range $name 0 end-[string length u_macro]]
  set clock  [$macro findITerm clk]

  # Place: the gate nearest the clock pin, its tie nearest the gate
  set pin_box [$clock getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set spots {}
  foreach cell $settings(gate_cells) {
    set spots [free_spots $pin_x $pin_y [sites_of $cell] $settings(gate_distance)]
    if {[llength $spots]} {
      set sram($name,gate_width) [sites_of $cell]
      break
    }
    puts "survey $name: no [sites_of $cell] free sites for $cell within $settings(gate_distance) um"
  }
  if {![llength $spots]} {
    error "no free sites for any gate of $name within $settings(gate_distance) um"
  }
  set sram($name,gate_cells) [lsearch -all -inline -exact -not $settings(gate_cells) {}]
  set sram($name,gate_cells) [lmap cell $settings(gate_cells) {
    expr {[sites_of $cell] <= $sram($name,gate_width) ? $cell : [continue]}
  }]
  lassign [lindex $spots 0] distance row left
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram($name,gate_cells) 0]] ${prefix}u_clock_gate.u_icg]
  place_at $gate $row $left
  set gate_box [$gate getBBox]
  set spots [free_spots [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}] [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}] \
    $tie_sites $settings(gate_distance)]
  if {![llength $spots]} {
    error "no free sites for the tie of $name"
  }
  lassign [lindex $spots 0] tie_distance tie_row tie_left
  set tie [odb::dbInst_create $block $tie_master ${prefix}u_clock_gate.u_tie_low]
  place_at $tie $tie_row $tie_left
  puts [format "gate %s at (%.3f, %.3f) um, %.2f um from the clock pin, %d sites, tie %.2f um from the gate" [$gate getName] \
    [microns [lindex [$gate getLocation] 0]] [microns [lindex [$gate getLocation] 1]] $distance \
    $sram($name,gate_width) $tie_distance]

  # Connect: clock from the tap (the leaf's input net, the leaf's own net or
  # the gates' own driver), enable from ce_in, test enable low, gated clock to
  # the macro
  set gated [odb::dbNet_create $block ${prefix}macro_clk]
  $gated setSigType CLOCK
  set test  [odb::dbNet_create $block ${prefix}u_clock_gate.test_enable]
  set leaf_net [$clock getNet]
  $clock disconnect
  if {$gate_tap eq "leaf"} {
    [$gate findITerm CLK]  connect $leaf_net
  } elseif {$gate_tap eq "driver"} {
    # connected once every gate has its sites
  } else {
    [$gate findITerm CLK]  connect $sram($name,parent)
  }
  [$gate findITerm ENA]  connect $sram($name,enable)
  [$gate findITerm SE]   connect $test
  [$tie  findITerm L]    connect $test
  [$gate findITerm GCLK] connect $gated
  $clock connect $gated
  set sram($name,gate) $gate
  set sram($name,gate_distance) $distance
}
if {$gate_tap eq "driver"} {
  foreach macro $srams {
    set name [$macro getName]
    [$sram($name,gate) findITerm CLK] connect [gate_driver_net $name]
  }
}
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Leaf buffers
# --------------------------------------------------------------------------

# Each gate takes the size that keeps its SRAM pin nearest its start skew
# to the registers at its pins, at SS and FF, within the clock-pin slew.
proc skew_change {name key} {
  global sram before
  lassign $before($key,$name/clk) start_late start_early
  lassign [arrival_pair $name/clk] late early
  set worst 0.0
  foreach pin $sram($name,registers) {
    lassign $before($key,$pin) old_late old_early
    lassign [arrival_pair $pin] new_late new_early
    set change_late  [expr {($late - $new_late) - ($start_late - $old_late)}]
    set change_early [expr {($early - $new_early) - ($start_early - $old_early)}]
    set worst [expr {max($worst, abs($change_late), abs($change_early))}]
  }
  return $worst
}

proc sink_shift {name key} {
  global sram before
  set worst 0.0
  foreach pin $sram($name,sinks) {
    lassign $before($key,$pin) late early
    lassign [arrival_pair $pin] new_late new_early
    set worst [expr {max($worst, abs($new_late - $late), abs($new_early - $early))}]
  }
  return $worst
}

estimate_parasitics -placement
foreach macro $srams {
  set name [$macro getName]
  set gate $sram($name,gate)
  set best {}
  foreach cell $sram($name,gate_cells) {
    replace_cell [$gate getName] $cell
    estimate_parasitics -placement
    set change [skew_change $name placement]
    set slew [slew_of $name/clk]
    puts [format "size %s: %s, skew change %.1f ps, slew %.1f ps" $name $cell $change $slew]
    if {$slew > $settings(gate_slew_ss)} {
      continue
    }
    if {![llength $best] || $change < [lindex $best 1]} {
      set best [list $cell $change]
    }
  }
  if {![llength $best]} {
    error "no gate of $name keeps the clock-pin slew within $settings(gate_slew_ss) ps at SS"
  }
  replace_cell [$gate getName] [lindex $best 0]
  set sram($name,gate_cell) [lindex $best 0]
}

# Each leaf lost its SRAM pin, so it is resized to the cell that keeps its
# other sinks nearest their start arrival at SS and at FF.
estimate_parasitics -placement
foreach macro $srams {
  set name [$macro getName]
  set leaf $sram($name,leaf)
  set flavour [lindex [split $sram($name,leaf_cell) _] end]
  set best {}
  foreach size $settings(leaf_cells) {
    set cell ${size}_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      continue
    }
    replace_cell [$leaf getName] $cell
    estimate_parasitics -placement
    set worst [sink_shift $name placement]
    if {![llength $best] || $worst < [lindex $best 1]} {
      set best [list $cell $worst]
    }
  }
  replace_cell [$leaf getName] [lindex $best 0]
  set sram($name,leaf_new) [lindex $best 0]
}
estimate_parasitics -placement
check_placement -verbose

# --------------------------------------------------------------------------
# Judged on the placement estimate
# --------------------------------------------------------------------------

proc report_sram {name key label} {
  global sram before
  set shift  [sink_shift $name $key]
  set change [skew_change $name $key]
  lassign $before($key,$name/clk) start_late start_early
  lassign [arrival_pair $name/clk] late early
  set slew [slew_of $name/clk]
  set enable [get_property [get_pins [$sram($name,gate) getName]/ENA] slack_max]
  puts [format "%s %s: gate %s, leaf %s to %s, its sinks within %.1f ps; clk %.1f ps SS (was %.1f), %.1f ps FF (was %.1f), slew %.1f ps (was %.1f); skew to %d registers changed by at most %.1f ps; enable slack %.1f ps" \
    $label $name $sram($name,gate_cell) $sram($name,leaf_cell) $sram($name,leaf_new) $shift $late $start_late $early \
    $start_early $slew $before($key,$name,slew) [llength $sram($name,registers)] $change $enable]
  return [list $shift $change $slew $enable]
}

foreach macro $srams {
  report_sram [$macro getName] placement placement
}

# --------------------------------------------------------------------------
# Global route of the changed nets, and the judgement
# --------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $build/congestion_clock_gate.rpt
estimate_parasitics -global_routing

set misses 0
foreach macro $srams {
  set name [$macro getName]
  lassign [report_sram $name route "global route"] shift skew_change slew enable
  if {$shift > $settings(leaf_tolerance)} {
    puts "MISS $name: leaf sinks moved $shift ps"
    incr misses
  }
  if {$skew_change > $settings(skew_tolerance)} {
    puts "MISS $name: skew to its registers changed by $skew_change ps"
    incr misses
  }
  if {$enable < 0} {
    puts "MISS $name: enable slack $enable ps"
    incr misses
  }
}
foreach corner $settings(repair_corners) {
  puts "global route, corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
puts "SRAM input hold, worst"
report_checks -path_delay min -to [get_pins -of_objects [get_cells [lmap macro $srams { $macro getName }]] -filter "direction == input"] -format end -group_path_count 5
puts "clock gate judgement at global route: $misses misses"

save_stage clock_gate
