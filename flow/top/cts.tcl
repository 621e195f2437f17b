# ==========================================================================
# cts.tcl : clock tree for registers, SRAMs and tiles, then repair
# ==========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage place $settings(repair_corners)

set block [ord::get_db_block]
set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
estimate_parasitics -placement

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off before the tree and
# hung on the register tree afterwards. The tiles' clk pins are taken off as
# well and get matched branches of their own (tile_clock.tcl).
set sram_pins {}
foreach sram $settings(srams) {
  foreach inst [instances_of $sram] {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}
set tile_clock_pins {}
foreach inst [instances_of pst_tile] {
  set pin [$inst findITerm clk]
  lappend tile_clock_pins $pin
  $pin disconnect
}

clock_tree_synthesis \
  -buf_list $settings(clock_buffers) \
  -root_buf $settings(clock_root) \
  -max_skew $settings(max_skew)

# Each SRAM joins the clock net of the nearest flop of the tree. An SRAM's
# clk pin loads a leaf as much as several flops, so where the configuration
# sets sram_leaf_share, a leaf takes at most that many SRAMs and the next
# SRAM goes to the nearest flop on another leaf: in the derivative, two
# halves of a pair on one leaf set the clock-pin slew at 59.1 ps at TT.
proc nearest_flop_clock {x y taken} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    if {$::settings(sram_leaf_share) > 0} {
      set net [[$inst findITerm CLK] getNet]
      if {[dict exists $taken [$net getId]] && [dict get $taken [$net getId]] >= $::settings(sram_leaf_share)} { continue }
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm CLK] getNet]
}
set taken [dict create]
foreach pin $sram_pins {
  set box [$pin getBBox]
  set net [nearest_flop_clock [$box xMin] [$box yMin] $taken]
  dict incr taken [$net getId]
  $pin connect $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/tile_clock.tcl

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

strengthen_clock_leaves $settings(leaf_slew_limit) $settings(leaf_buffer)
estimate_parasitics -placement
split_clock_leaves $settings(leaf_split_limit) $settings(leaf_buffer)
estimate_parasitics -placement
pull_port_registers $settings(port_window)
estimate_parasitics -placement

# The output valid's port copy is taken later than its leaf, where the
# configuration asks (settings.tcl).
if {$settings(valid_clock_delay) ne ""} {
  delay_register_clock $settings(valid_cells) $settings(valid_clock_delay)
}
report_port_arrivals

bar_cells $settings(repair_slvt)
repair_timing -setup -hold \
  -setup_margin $settings(setup_margin) \
  -hold_margin $settings(hold_margin)
bar_cells
detailed_placement
check_placement

report_clock_skew
foreach corner $settings(repair_corners) {
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}

save_stage cts
