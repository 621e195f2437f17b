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
repair_timing -setup -few_cells -skip_cell_moves -skip_last_gasp \
  -setup_margin $settings(eco_setup_margin)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

detailed_route \
  -output_drc $build/route_drc.rpt \
  -droute_end_iter $settings(route_iterations) \
  -verbose 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner $settings(repair_corners) {
  puts "after, corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}

save_stage eco
