# ==========================================================================
# place_detail.tcl : legal placement
# ==========================================================================

source [file dirname [info script]]/setup.tcl
load_stage repair

detailed_placement
check_placement -verbose

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
estimate_parasitics -placement
report_stages
report_worst_slack -max
report_tns

save_stage place_detail
write_def $build/placed.def
