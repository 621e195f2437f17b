# ==========================================================================
# views.tcl : abstract and timing view of one corner
# ==========================================================================

source [file dirname [info script]]/setup.tcl

# The view is written without port drivers and with one corner loaded, so
# that the fast view keeps its own clock-to-output times.
set corner $::env(VIEW_CORNER)
set ::SIGNOFF_MODE func
set ::without_drivers 1
set ::clock_tree_built 1
load_stage final $corner

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib

# One set of RC rules serves every corner, so one SPEF is written.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  write_spef $build/$design.spef
}
