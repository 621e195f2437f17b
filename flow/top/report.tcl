# ==========================================================================
# report.tcl : timing of one stage of the top in one mode
# ==========================================================================

source [file dirname [info script]]/setup.tcl

set stage $::env(REPORT_STAGE)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
set before_tree [expr {$stage in {floorplan place}}]
set ::clock_tree_built [expr {!$before_tree}]
load_stage $stage $corner

if {$before_tree} {
  estimate_parasitics -placement
} elseif {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded
