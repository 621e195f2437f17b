# ==========================================================================
# pst_tile_1500.sdc : tile constraints of the 1.5 GHz grade
# ==========================================================================

# Mode
# SIGNOFF_MODE (Tcl or environment) names func or shift. Left unset, as in the
# layout flow, the functional clock is used and scan_en is left free, so that
# repair also sees the shift paths and gives them hold buffers.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ==========================================================================
# Clock
# ==========================================================================

set period 666.67
if {$mode eq "shift"} {
  set period 5000.0
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 32 [current_design]

# ==========================================================================
# Mode setting
# ==========================================================================

# scan_en selects shift in the scan flops and opens every cell clock gate.
# Functional mode holds it low and shift mode high, as the top drives it.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ==========================================================================
# Drivers and loads
# ==========================================================================

set chain_inputs  [get_ports {west_q_in* west_h_in* west_e_in* west_shadow_q_in* east_r_in* east_h_in* east_f_in* east_shadow_r_in*}]
set chain_outputs [get_ports {west_r_out* west_h_out* west_f_out* west_shadow_r_out* east_q_out* east_h_out* east_e_out* east_shadow_q_out*}]
set strip_inputs  [get_ports {bcast_* rst_n}]
set strip_outputs [get_ports {result_*}]

# The timing views are written without drivers, because the writer would
# count the clock driver into every arc of the view.
if {![info exists ::without_drivers] || !$::without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Chain outputs carry the east turn of the array (about 80 um of M4 to M7).
set_load 16 $chain_outputs
set_load 10 $strip_outputs
set_load 10 [get_ports scan_out*]

# ==========================================================================
# Budgets
# ==========================================================================

# Chain crossing: the neighbour is this same tile, so its launch is this
# tile's own clock-to-pin time and its capture this tile's pin-to-register
# time. Both sides add the turn wire, the derate of the clock paths that two
# tiles do not share, and the skew limit between neighbouring clock pins.
# At 666.7 ps the crossing keeps about the 30 ps that the released tile
# showed when routed, so launch and capture give up 25 and 30 ps.
set chain_launch    255
set chain_capture   300
set turn_wire       20
set unshared_derate 25
set tile_skew       15
set crossing        [expr {$turn_wire + $unshared_derate + $tile_skew}]

# Strip side: the top's broadcast and reduce registers in the channel, with
# up to 300 um of buffered wire to the tile's south edge.
set strip_wire      200
set strip_launch    60
set strip_setup     25
set strip_margin    [expr {$unshared_derate + $tile_skew}]

# Scan chains: 40 % of the shift period each way, the rest for the top.
set scan_budget     2000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ==========================================================================
# Chain links, west and east
# ==========================================================================

set_input_delay  {*}$outside -max [expr {$chain_launch + $crossing}] $chain_inputs
set_input_delay  {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max [expr {$crossing + $chain_capture}] $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# ==========================================================================
# Broadcast, reset and result
# ==========================================================================

set_input_delay  {*}$outside -max [expr {$strip_launch + $strip_wire + $strip_margin}] $strip_inputs
set_input_delay  {*}$outside -min 0 $strip_inputs
set_output_delay {*}$outside -max [expr {$strip_wire + $strip_setup + $strip_margin}] $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs

# ==========================================================================
# Scan
# ==========================================================================

if {$mode eq "shift"} {
  set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
  set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
} else {
  set_input_delay  {*}$outside -max [expr {$strip_launch + $strip_wire + $strip_margin}] [get_ports scan_in*]
  set_output_delay {*}$outside -max [expr {$strip_wire + $strip_setup + $strip_margin}] [get_ports scan_out*]
}
set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

if {$mode eq "flow"} {
  set_input_delay {*}$outside -max [expr {$strip_launch + $strip_wire + $strip_margin}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
