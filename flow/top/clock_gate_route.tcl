# ==========================================================================
# clock_gate_route.tcl : changed nets routed, sized, filled and extracted
# ==========================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage clock_gate $settings(repair_corners)
set_propagated_clock [all_clocks]
set_routing_layers -signal $settings(signal_layers) -clock $settings(eco_clock_layers)
set block [ord::get_db_block]
source $build/clock_gate_start.tcl

# --------------------------------------------------------------------------
# Procedures
# --------------------------------------------------------------------------

proc arrival_pair {pin} {
  set pin [get_pins $pin]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc slew_of {pin} {
  return [get_property [get_pins $pin] slew_max]
}

proc route_changed {} {
  global build settings
  detailed_route \
    -output_drc $build/route_drc.rpt \
    -droute_end_iter $settings(route_iterations) \
    -verbose 1
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# The SRAMs with their gates, leaves, leaf sinks and registers, as the gate
# stage found them
set srams [instances_of fakeram_256x64]
foreach macro $srams {
  set name   [$macro getName]
  set prefix [string range $name 0 end-[string length u_macro]]
  set sram($name,gate) [$block findInst ${prefix}u_clock_gate.u_icg]
  set sram($name,leaf) [$block findInst $sram($name,leaf_name)]
  set sram($name,leaf_registers) {}
  set plain_registers [lmap pin $sram($name,registers) { string map {\\ {}} $pin }]
  foreach pin $sram($name,sinks) {
    if {[string map {\\ {}} $pin] in $plain_registers} {
      lappend sram($name,leaf_registers) $pin
    }
  }
}

# Skew of each SRAM pin to its registers, and its leaf sinks' shift, against
# the start on extracted wires
proc skew_change {name} {
  global sram start_arrival
  lassign $start_arrival($name/clk) start_late start_early
  lassign [arrival_pair $name/clk] late early
  set worst 0.0
  foreach pin $sram($name,registers) {
    lassign $start_arrival($pin) old_late old_early
    lassign [arrival_pair $pin] new_late new_early
    set change_late  [expr {($late - $new_late) - ($start_late - $old_late)}]
    set change_early [expr {($early - $new_early) - ($start_early - $old_early)}]
    set worst [expr {max($worst, abs($change_late), abs($change_early))}]
  }
  return $worst
}

proc sink_shift {name} {
  global sram
  return [pins_shift $sram($name,sinks)]
}

proc pins_shift {pins} {
  global start_arrival
  set worst 0.0
  foreach pin $pins {
    lassign $start_arrival($pin) late early
    lassign [arrival_pair $pin] new_late new_early
    set worst [expr {max($worst, abs($new_late - $late), abs($new_early - $early))}]
  }
  return $worst
}

# The SRAM pin against the registers of its old leaf that launch its inputs
# or capture its outputs, at SS (late) and FF (early)
proc leaf_skew {name} {
  global sram
  lassign [arrival_pair $name/clk] late early
  set worst 0.0
  foreach pin $sram($name,leaf_registers) {
    lassign [arrival_pair $pin] pin_late pin_early
    set worst [expr {max($worst, abs($late - $pin_late), abs($early - $pin_early))}]
  }
  return $worst
}

proc start_leaf_skew {name} {
  global sram start_arrival
  lassign $start_arrival($name/clk) late early
  set worst 0.0
  foreach pin $sram($name,leaf_registers) {
    lassign $start_arrival($pin) pin_late pin_early
    set worst [expr {max($worst, abs($late - $pin_late), abs($early - $pin_early))}]
  }
  return $worst
}

proc report_srams {label} {
  global srams sram start_arrival
  set misses 0
  foreach macro $srams {
    set name [$macro getName]
    set gate $sram($name,gate)
    lassign $start_arrival($name/clk) start_late start_early
    lassign [arrival_pair $name/clk] late early
    set shift  [sink_shift $name]
    set change [skew_change $name]
    set skew   [leaf_skew $name]
    set slew   [slew_of $name/clk]
    set enable [get_property [get_pins [$gate getName]/ENA] slack_max]
    set driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    puts [format "%s %s: driver %s (%s), gate %s, leaf %s, its sinks within %.1f ps; clk %.1f ps SS (was %.1f), %.1f ps FF (was %.1f), slew %.1f ps; %d registers of its old leaf within %.1f ps (were %.1f); skew to all %d registers changed by at most %.1f ps; enable slack %.1f ps" \
      $label $name [$driver getName] [[$driver getMaster] getName] [[$gate getMaster] getName] \
      [[$sram($name,leaf) getMaster] getName] $shift $late $start_late $early \
      $start_early $slew [llength $sram($name,leaf_registers)] $skew [start_leaf_skew $name] \
      [llength $sram($name,registers)] $change $enable]
    if {$shift > $::settings(leaf_tolerance) || $skew > $::settings(skew_tolerance) || $enable < 0} {
      incr misses
    }
  }
  puts "$label: $misses SRAMs outside their budgets"
}

# --------------------------------------------------------------------------
# Route and read
# --------------------------------------------------------------------------

route_changed
report_srams routed

# --------------------------------------------------------------------------
# Sizes on extracted wires
# --------------------------------------------------------------------------

# Parents, leaves and gates are sized again on the extracted wires, since
# the placement estimate misread them. Each parent gained a gate's clock pin
# and a branch, so its driver takes the size that keeps the registers under
# it nearest their start; then each leaf for its own sinks; then each gate
# for the registers of its old leaf.
global_route -start_incremental
# No cell moves, so a larger size must fit the free sites beside it.
set row_cells [dict create]
foreach inst [$block getInsts] {
  dict lappend row_cells [[$inst getBBox] yMin] $inst
}

proc fits {inst} {
  set box [$inst getBBox]
  foreach other [dict get $::row_cells [$box yMin]] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      return 0
    }
  }
  return 1
}

proc best_size {inst cells measure} {
  set flavour [lindex [split [[$inst getMaster] getName] _] end]
  set start_cell [[$inst getMaster] getName]
  set best {}
  foreach size $cells {
    set cell ${size}_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      continue
    }
    replace_cell [$inst getName] $cell
    if {![fits $inst]} {
      replace_cell [$inst getName] $start_cell
      continue
    }
    set figure [uplevel 1 $measure]
    if {![llength $best] || $figure < [lindex $best 1]} {
      set best [list $cell $figure]
    }
  }
  # Where no other size fits, the cell keeps its own.
  if {![llength $best]} {
    replace_cell [$inst getName] $start_cell
    return [list $start_cell [uplevel 1 $measure]]
  }
  replace_cell [$inst getName] [lindex $best 0]
  return $best
}

foreach parent_name [lsort [array names parent]] {
  set net [$block findNet $parent_name]
  set driver [[$net getFirstOutput] getInst]
  set others {}
  foreach pin $parent($parent_name) {
    set owned 0
    foreach macro $srams {
      if {$pin in $sram([$macro getName],sinks)} {
        set owned 1
      }
    }
    if {!$owned} {
      lappend others $pin
    }
  }
  set start_master [[$driver getMaster] getName]
  set before_shift [pins_shift $others]
  lassign [best_size $driver $settings(parent_cells) {pins_shift $others}] cell shift
  puts [format "parent %s: driver %s %s to %s, %d other registers within %.1f ps (%.1f ps before)" $parent_name \
    [$driver getName] $start_master $cell [llength $others] $shift $before_shift]
}

# The gates' own drivers, where the gate stage made them, by the SRAMs that
# each serves
set gate_drivers [dict create]
foreach macro $srams {
  set name [$macro getName]
  set clock_net [[$sram($name,gate) findITerm CLK] getNet]
  if {[string match *_gates [$clock_net getName]]} {
    dict lappend gate_drivers [[$clock_net getFirstOutput] getInst] $name
  }
}

# An SRAM pin against the registers of its old leaf, or where that leaf
# holds none of them, against its own start arrival
proc sram_skew {name} {
  global sram
  if {[llength $sram($name,leaf_registers)]} {
    return [leaf_skew $name]
  }
  return [pins_shift [list $name/clk]]
}

proc drivers_skew {names} {
  set worst 0.0
  foreach name $names {
    set worst [expr {max($worst, [sram_skew $name])}]
  }
  return $worst
}

# Two passes: a gate that grows loads its parent or its driver, so each
# driver and leaf is sized again against the gates of the first pass.
foreach pass {1 2} {
  dict for {driver names} $gate_drivers {
    lassign [best_size $driver $settings(driver_cells) {drivers_skew $names}] cell skew
    puts [format "pass %d, driver %s: %s, its %d SRAMs within %.1f ps" $pass [$driver getName] $cell [llength $names] $skew]
  }
  foreach macro $srams {
    set name [$macro getName]
    best_size $sram($name,leaf) $settings(leaf_cells) {sink_shift $name}

    # A gate may take any size that fits the free sites beside it, so that a
    # gate which the placement estimate made small can grow again.
    set gate $sram($name,gate)
    set start_cell [[$gate getMaster] getName]
    set best {}
    foreach cell $settings(gate_cells) {
      replace_cell [$gate getName] $cell
      if {![fits $gate]} {
        replace_cell [$gate getName] $start_cell
        continue
      }
      set skew [sram_skew $name]
      if {[slew_of $name/clk] > $settings(gate_slew_ss)} {
        continue
      }
      if {![llength $best] || $skew < [lindex $best 1]} {
        set best [list $cell $skew]
      }
    }
    replace_cell [$gate getName] [lindex $best 0]
  }
}
report_srams "sized, on the routed wires"
global_route -end_incremental -congestion_report_file $build/congestion_clock_gate_route.rpt
route_changed
report_srams "sized and routed"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

foreach corner $settings(repair_corners) {
  puts "before repair, corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}

# Cells are added or resized, never moved, and no start cell is removed.
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend start_cells $inst
  }
}
global_route -start_incremental
repair_timing -setup -hold -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -setup_margin 0 -hold_margin 0
detailed_placement

foreach inst $start_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $build/congestion_clock_gate_route.rpt
route_changed
report_srams "repaired and routed"
foreach corner $settings(repair_corners) {
  puts "after repair, corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}

# --------------------------------------------------------------------------
# Fill and the final database
# --------------------------------------------------------------------------

set fillers {}
foreach flavour $settings(repair_flavours) {
  foreach name $settings(fill_cells) {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

save_stage final
write_verilog $build/final.v
report_worst_slack -max
report_worst_slack -min
report_design_area
