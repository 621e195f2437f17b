# ==========================================================================
# synth.tcl : gatesyn synthesis of a block to ASAP7 cells
# ==========================================================================

set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_FILES)
set netlist  $::env(SYNTH_NETLIST)
set sdc      $::env(SYNTH_SDC)
set_thread_count $::env(THREADS)

# Libraries
# The slow corner only. The first file sets the time unit (ps).
read_liberty $::env(SYNTH_LIBS)

# Plain DFFHQx4 has no scan twin and the layout swaps DFFHQN for SDFH, so
# only DFFHQN flops are offered. Scan flops and clock gates come later or
# from the RTL.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}

# Registers
# Registers keep their names and polarity, and equal ones (the clones) are
# not joined, so that the layout's equivalence and fan-out checks can follow
# them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set parameters {}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach assignment $::env(SYNTH_PARAMS) {
    lappend parameters -G $assignment
  }
}
# SYNTH_DEFINES: macros of the build, such as the derivative's
# PST_SPLIT_BANKS, each given to the reader as -D.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -D $name
  }
}
read_slang -top $top {*}$parameters {*}$defines {*}$sources
link_design $top

# The instantiated clock gates stay as written.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc

# Synthesis
# SYNTH_STAGES adds the inner stages that guide the equivalence proof. They
# leave the netlist byte for byte as it is without them.
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} {
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort medium {*}$stages

# Reports
set reports [file dirname $netlist]
report_design_area
report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5

write_netlist -flat $netlist
