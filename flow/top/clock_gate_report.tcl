# ==========================================================================
# clock_gate_report.tcl : SRAM clock arrivals of one database and corner
# ==========================================================================

# Run once on the start database (REPORT_START unset), which writes the
# arrivals, and once on the ECO's, which compares with them.
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set table $::env(REPORT_TABLE)

read_top_lefs
read_top_liberty $corner
read_db $database
bar_cells
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
source $::env(REPORT_SRAMS)

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Arrivals of each SRAM pin, its old leaf's sinks and the registers of its
# old leaf at its pins
set arrivals [dict create]
foreach macro [instances_of fakeram_256x64] {
  set name [$macro getName]
  dict set arrivals $name/clk [arrival $name/clk]
  dict set arrivals $name,slew [get_property [get_pins $name/clk] slew_max]
  foreach pin $sram($name,sinks) {
    dict set arrivals $pin [arrival $pin]
  }
}

if {![info exists ::env(REPORT_START)]} {
  set file [open $table w]
  puts $file [list set start $arrivals]
  close $file
  puts "start arrivals written to $table"
  exit
}

source $::env(REPORT_START)
set plain {}
set failures 0
puts [format "%-58s %8s %8s %7s %7s %8s %8s %6s" SRAM "clk" "start" "slew" "leaf" "regs" "start" "count"]
foreach macro [instances_of fakeram_256x64] {
  set name [$macro getName]
  set clock [dict get $arrivals $name/clk]
  set shift 0.0
  foreach pin $sram($name,sinks) {
    set shift [expr {max($shift, abs([dict get $arrivals $pin] - [dict get $start $pin]))}]
  }
  set registers [lmap pin $sram($name,registers) { string map {\\ {}} $pin }]
  set skew 0.0
  set start_skew 0.0
  set count 0
  foreach pin $sram($name,sinks) {
    if {[string map {\\ {}} $pin] ni $registers} {
      continue
    }
    incr count
    set skew [expr {max($skew, abs($clock - [dict get $arrivals $pin]))}]
    set start_skew [expr {max($start_skew, abs([dict get $start $name/clk] - [dict get $start $pin]))}]
  }
  puts [format "%-58s %8.1f %8.1f %7.1f %7.1f %8.1f %8.1f %6d" [string map {\\ {}} $name] $clock \
    [dict get $start $name/clk] [dict get $arrivals $name,slew] $shift $skew $start_skew $count]
}
puts "corner $corner: clk and start are the SRAM clock pin's arrival (ps), slew its slew (ps), leaf the largest shift"
puts "of its old leaf's other sinks (ps), regs the largest skew from the SRAM pin to the registers of its old leaf"
puts "that launch its inputs or capture its outputs (ps), start the same on the start database"
