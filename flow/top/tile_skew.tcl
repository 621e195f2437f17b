# ==========================================================================
# tile_skew.tcl : clock skew between neighbouring tiles
# ==========================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set corner $::env(SKEW_CORNER)
load_stage final $corner
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Clock arrival at each tile's clk pin
set tiles [llength [instances_of pst_tile]]
if {$tiles != 16} {
  error "expected 16 tiles, found $tiles"
}
for {set tile 0} {$tile < $tiles} {incr tile} {
  set arrival($tile) [get_property [get_pins "gen_tile\[$tile\].u_tile/clk"] arrival_max_rise]
  puts [format "tile %2d clk arrival %.1f ps" $tile $arrival($tile)]
}

# Neighbours along the chain, the turn from tile 7 to tile 8 included
set worst 0.0
set over 0
for {set tile 0} {$tile < $tiles - 1} {incr tile} {
  set next [expr {$tile + 1}]
  set skew [expr {abs($arrival($next) - $arrival($tile))}]
  set state [expr {$skew > $settings(tile_skew_limit) ? "FAIL" : "ok"}]
  puts [format "%-4s tiles %2d-%2d skew %.1f ps" $state $tile $next $skew]
  if {$skew > $worst} {
    set worst $skew
  }
  if {$state eq "FAIL"} {
    incr over
  }
}
puts [format "worst neighbour skew %.1f ps at %s (limit %.1f ps), %d pairs over" \
  $worst $corner $settings(tile_skew_limit) $over]
if {$over} {
  exit 1
}
