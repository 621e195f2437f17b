# ==========================================================================
# route_detail.tcl : detailed route and its checks
# ==========================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage route_global

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
detailed_route \
  -output_drc $build/route_drc.rpt \
  -droute_end_iter $settings(route_iterations) \
  -verbose 1

save_stage route_detail
