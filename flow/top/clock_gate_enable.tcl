# ==========================================================================
# clock_gate_enable.tcl : the worst enable path of the SRAM clock gates
# ==========================================================================

# Reads one routed database at one corner and reports, in full, the setup
# path into the ENA pin of each SRAM clock gate whose slack is the worst,
# with the gate's library setup time, so that a change of slack between
# attempts can be put down to the data path, the clock or the gate's own
# setup.
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set corner $::env(REPORT_CORNER)

read_top_lefs
read_top_liberty $corner
read_db $::env(REPORT_DB)
bar_cells
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_sram.u_clock_gate.* [$inst getName]]} {
    lappend gates [list [get_property [get_pins [$inst getName]/ENA] slack_max] [$inst getName] [[$inst getMaster] getName]]
  }
}
if {[llength $gates] == 0} {
  puts "FAIL no SRAM clock gate found"
  exit 1
}
set gates [lsort -real -index 0 $gates]
puts "ENABLE gates [llength $gates] at $corner"
foreach gate $gates {
  puts [format "ENABLE %8.1f ps  %-22s %s" {*}[lrange $gate 0 0] [lindex $gate 2] [lindex $gate 1]]
}
set worst [lindex $gates 0 1]
report_checks -to [get_pins $worst/ENA] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 1
