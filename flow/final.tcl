# ==========================================================================
# final.tcl : final database, DEF, netlist and timing
# ==========================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage fill

save_stage final
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_stages
report_design_area
