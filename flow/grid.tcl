# ==========================================================================
# grid.tcl : M1/M2 rails, M5/M6 straps and M6 supply pins
# ==========================================================================

source [file dirname [info script]]/setup.tcl
load_stage taps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the tile's supply pins, joined at the top by M7 straps.
# They start above the band of chain pins, which also use M6.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width $settings(rail_width) -followpins
add_pdn_stripe -grid tile -layer M2 -width $settings(rail_width) -followpins

add_pdn_stripe -grid tile -layer M5 \
  -width $settings(m5_width) -spacing $settings(m5_spacing) \
  -pitch $settings(m5_pitch) -offset $settings(m5_offset)
add_pdn_stripe -grid tile -layer M6 \
  -width $settings(m6_width) -spacing $settings(m6_spacing) \
  -pitch $settings(m6_pitch) -offset $settings(m6_offset)

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

save_stage grid
