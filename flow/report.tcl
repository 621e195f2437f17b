# ==========================================================================
# report.tcl : timing of one saved stage in one mode
# ==========================================================================

source [file dirname [info script]]/setup.tcl

set ::SIGNOFF_MODE $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
if {$stage ni {floorplan taps grid scan_swap place_global scan_stitch repair place_detail}} {
  set ::clock_tree_built 1
}
load_stage $stage SS

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
if {$stage in {route_detail fill final}} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage in {route_global}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "mode $::SIGNOFF_MODE, stage $stage"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_stages
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
