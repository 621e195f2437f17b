# ==========================================================================
# repair.tcl : port buffers, electrical and setup repair
# ==========================================================================

source [file dirname [info script]]/setup.tcl
load_stage scan_stitch

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design

# SLVT is freed here for the paths that need it.
unset_dont_use *_ASAP7_75t_SL
bar_cells 1
repair_timing -setup -setup_margin $settings(setup_margin)
bar_cells

save_stage repair
