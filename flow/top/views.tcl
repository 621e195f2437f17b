# ==========================================================================
# views.tcl : hand-off views of the top, one corner a session
# ==========================================================================

source [file dirname [info script]]/setup.tcl

# The view is written without port drivers and with one corner loaded, so
# that the fast view keeps its own clock-to-output times.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set ::SIGNOFF_MODE func
set ::without_drivers 1
set ::clock_tree_built 1
load_stage final $corner
set_propagated_clock [all_clocks]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name pst_top_$corner $views/pst_top_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pst_top.lef
  write_verilog $views/pst_top.v
  write_spef $views/pst_top.spef
}
