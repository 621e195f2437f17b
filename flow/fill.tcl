# ==========================================================================
# fill.tcl : decap and filler cells in the free sites
# ==========================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage route_detail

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

save_stage fill
