# ==========================================================================
# taps.tcl : well taps in every row
# ==========================================================================

source [file dirname [info script]]/setup.tcl
load_stage floorplan

tapcell \
  -distance $settings(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

save_stage taps
