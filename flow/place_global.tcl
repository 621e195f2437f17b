# ==========================================================================
# place_global.tcl : timing-driven global placement
# ==========================================================================

source [file dirname [info script]]/setup.tcl
load_stage scan_swap

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)

global_placement \
  -timing_driven \
  -density $settings(place_density) \
  -random_seed $settings(seed)

save_stage place_global
