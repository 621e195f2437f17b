# ==========================================================================
# clock_reference.tcl : port-budget reference register of the routed top
# ==========================================================================

set corner  $::env(REFERENCE_CORNER)
set top     $::env(TOP_BUILD)
set tile    $::env(TILE_BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
sta::set_thread_count $::env(THREADS)

# Views
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    if {![file exists $file]} {
      set file $file.gz
    }
    read_liberty $file
  }
}
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$sram.lib
}
read_liberty $tile/pst_tile_$corner.lib

# Routed top with the extraction of its views
read_verilog $top/final.v
link_design pst_top
read_spef $top/views/pst_top.spef

# Constraints, with the sign-off drivers
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Reference register
# The SDC leaves its reference in the variable outside, as -reference_pin PIN.
# Times are in the kit's unit, ps.
set reference [lindex $::outside [expr {[lsearch $::outside -reference_pin] + 1}]]
puts [format "reference %s %s late %.1f early %.1f" $corner [get_full_name $reference] \
  [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]

# Paths for comparison with the views
puts "worst input $corner"
report_checks -from [get_ports s_axis_tvalid] -path_delay max -format end -digits 1
puts "worst output $corner"
report_checks -to [get_ports m_axis_tlast] -path_delay max -format end -digits 1
