# ==========================================================================
# clock_tree.tcl : clock tree, then setup and hold repair
# ==========================================================================

source [file dirname [info script]]/setup.tcl
load_stage place_detail

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
estimate_parasitics -placement

# Skew is bounded, because ports count from the mean clock arrival and the
# registers on port paths must stay near it.
clock_tree_synthesis \
  -buf_list $settings(clock_buffers) \
  -root_buf $settings(clock_root) \
  {*}[router_options clock_tree]
set_propagated_clock [all_clocks]

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -hold \
  -setup_margin $settings(setup_margin) \
  -hold_margin $settings(hold_margin)
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

save_stage clock_tree
