# ==========================================================================
# eco.tcl : last repair on the routed top, with extracted wires
# ==========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_balance.tcl
set ::clock_tree_built 1
load_stage route_detail $settings(repair_corners)
set_propagated_clock [all_clocks]
set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner $settings(repair_corners) {
  puts "before, corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}

# Only the cells on failing setup paths change, no cell moves and the clock
# tree stays (no last gasp), so that the router redoes few wires and the
# port registers keep their arrivals.
global_route -start_incremental
trim_tile_branches $settings(trim_buffers) $settings(trim_tolerance)

# The strip's registers against the tiles' registers on extracted wires,
# after the trim, and delay stages at the earlier side's root where the
# configuration asks for them (clock_balance.tcl).
if {$settings(routed_balance)} {
  balance_routed $settings(balance_buffers) $settings(balance_tolerance) $settings(balance_stages)
} else {
  report_routed_balance "routed"
}

# Hold buffers on input paths near a setup miss
# Hold repair at global route put hold buffers on s_axis_tvalid paths that
# flat timing, with the tiles' real registers as the budget's reference,
# then read 7 ps short of setup in the derivative. Such a buffer goes where
# the hold slack through it stays above input_hold_keep at both corners: the
# flow's hold margin plus one BUFx2 at FF. At 45 ps, the four on the worst
# path stayed and flat timing still read -5.8 ps.
# Release 1.0 keeps its released layout, so the setting is the derivative's.
if {$settings(trim_input_hold)} {
  set candidates {}
  set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $settings(eco_setup_margin)] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $inst_name] && $inst_name ni $candidates} {
        lappend candidates $inst_name
      }
    }
  }
  set removed 0
  foreach inst_name $candidates {
    set output [get_pins -quiet $inst_name/Y]
    if {$output eq "" || [get_property $output slack_min] < $settings(input_hold_keep)} { continue }
    remove_buffers $inst_name
    incr removed
  }
  puts "hold buffers on input paths: [llength $candidates], removed $removed"
}
bar_cells $settings(repair_slvt)
repair_timing -setup -few_cells -skip_cell_moves -skip_last_gasp \
  -setup_margin $settings(eco_setup_margin)
bar_cells
if {$settings(repair_slvt)} {
  repair_timing -hold -hold_margin $settings(eco_hold_margin)
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

detailed_route \
  -output_drc $build/route_drc.rpt \
  -droute_end_iter $settings(route_iterations) \
  -verbose 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_routed_balance "after the ECO"
foreach corner $settings(repair_corners) {
  puts "after, corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}

save_stage eco
