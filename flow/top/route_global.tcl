# ==========================================================================
# route_global.tcl : global route and repair on its wires
# ==========================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage cts $settings(repair_corners)
set_propagated_clock [all_clocks]

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
foreach {layer share} $settings(layer_adjust) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing

# No design repair on routed estimates: where a few channels read as closed,
# it buffered 140,000 nets round them and left the route congested. Slew and
# load were repaired at placement.
bar_cells $settings(repair_slvt)
repair_timing -setup -hold \
  -setup_margin $settings(setup_margin) \
  -hold_margin $settings(hold_margin)
bar_cells
detailed_placement
check_placement

# Cells moved, so the routes are made again.
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
foreach corner $settings(repair_corners) {
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}

save_stage route_global
