# ==========================================================================
# final.tcl : fill, final database, netlist and timing
# ==========================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]

# Fill
# Each flavour has its own implant, so fillers come in every flavour used.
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

# Timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew
report_design_area
