# ==========================================================================
# pst_top_split_1500.sdc : top constraints of the 1.5 GHz grade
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

# The SRAMs have a typical view only, so their arcs take 10 % each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ==========================================================================
# Mode setting
# ==========================================================================

# scan_en selects shift in every scan flop, the tiles' own included, and
# opens the clock gates. Functional mode holds it low and shift mode high.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ==========================================================================
# Drivers and loads
# ==========================================================================

set subread_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set subread_outputs [get_ports s_axis_tready]
set record_inputs   [get_ports m_axis_tready]
set record_outputs  [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set west_inputs     [get_ports {rst_n scan_in*}]

# The timing views are written without drivers, because the writer would
# count the clock driver into every arc of the view.
if {![info exists ::without_drivers] || !$::without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $subread_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $record_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $west_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_en}]
}

set_load 2  $subread_outputs
set_load 10 $record_outputs
set_load 10 [get_ports scan_out*]

# ==========================================================================
# Budgets
# ==========================================================================

# The adapter finder abuts the west edge and the consensus dispatcher sits
# across a channel east of the block. The reset comes with the subread
# stream from the west, and scan takes 40 % of the shift period each way.
set subread_budget 330
set record_budget  370
set scan_budget    2000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ==========================================================================
# Subread stream, west
# ==========================================================================

set_input_delay  {*}$outside -max $subread_budget $subread_inputs
set_input_delay  {*}$outside -min 0 $subread_inputs
set_output_delay {*}$outside -max $subread_budget $subread_outputs
set_output_delay {*}$outside -min 0 $subread_outputs

set_input_delay  {*}$outside -max $subread_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0 [get_ports rst_n]

# ==========================================================================
# Pass-record stream, east
# ==========================================================================

set_input_delay  {*}$outside -max $record_budget $record_inputs
set_input_delay  {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max $record_budget $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# ==========================================================================
# Scan
# ==========================================================================

if {$mode eq "shift"} {
  set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
  set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
} else {
  set_input_delay  {*}$outside -max $subread_budget [get_ports scan_in*]
  set_output_delay {*}$outside -max $subread_budget [get_ports scan_out*]
}
set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The layout flow times scan_en as data, so that its tree is repaired.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $subread_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# scan_en changes only between shift and capture, at the 5 ns shift clock,
# so the flow gives its setup six functional periods. Hold stays on the same
# edge, so that its tree still gets hold repair.
if {$mode eq "flow"} {
  set_multicycle_path 6 -setup -from [get_ports scan_en]
  set_multicycle_path 5 -hold  -from [get_ports scan_en]
}

# The tiles' scan inputs are read only in shift, and their Liberty view
# cannot see the tile's scan_en held low. In functional mode the paths into
# them are false: the tile's equivalence proof with scan_en held at 0 (make
# tile-equivalence) shows that no register or output of the tile depends on
# scan_in. The flow keeps their hold check for the shift paths. The
# exception names the pins by -through, which also holds where the tile is
# read from its gates and the pins belong to a module.
set tile_scan_inputs [get_pins -hierarchical gen_tile*/scan_in*]
if {$mode eq "func"} {
  set_false_path -through $tile_scan_inputs
} elseif {$mode eq "flow"} {
  set_false_path -setup -through $tile_scan_inputs
}
