# ==========================================================================
# flat_timing.tcl : top and tiles timed flat from their gates
# ==========================================================================

set started  [clock milliseconds]
set flat     $::env(FLAT_DIR)
set corner   $::env(FLAT_CORNER)
set mode     $::env(SIGNOFF_MODE)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)
puts "flat timing: mode $mode, corner $corner"
puts "timer router"

# Kit and SRAM views
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    if {![file exists $file]} {
      set file $file.gz
    }
    read_liberty $file
  }
}

# The SRAMs have one view, which serves every corner.
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$sram.lib
}

# Netlists
# No tile view is read, so pst_tile links to the tile's routed netlist. No
# LEF is read either: fill, decap and tap cells become empty boxes.
read_verilog $flat/inputs/pst_tile/final.v
read_verilog $flat/inputs/pst_top/final.v
link_design -hier pst_top

# Parasitics
# A net that crosses a tile's edge is in both files. The reader joins its
# two parts and warns once for each file.
read_spef $flat/pst_top.spef
set tiles [get_cells -filter "ref_name == pst_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $flat/pst_tile.spef
}
puts "tile parasitics read for [llength $tiles] instances"
report_parasitic_annotation

# Constraints
# Behind the tree, the port budgets count from the mean clock arrival of
# every register, those inside the tiles included. An exception that ends on
# a tile's pin cannot bind here, because a module's pin is no endpoint of a
# flat design. The run warns of it and times those paths.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Worst paths
proc report_worst {label side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts "worst $side $label none"
    return
  }
  set path [lindex $paths 0]
  puts [format "worst %s %s slack %.2f from %s to %s" $side $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach side {max min} {
  puts "section $side"
  report_worst_slack -$side
  report_tns -$side
  report_worst all $side

  set failing {}
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
      lappend failing $path
    }
  }
  puts "failing endpoints $side [llength $failing]"
  foreach path [lrange $failing 0 39] {
    puts [format "  %9.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew}
}

# Tiles and strip apart
set tile_ends {}
set strip_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match "gen_tile*" [get_full_name $pin]]} {
    lappend tile_ends $pin
  } else {
    lappend strip_ends $pin
  }
}
puts "register data pins: [llength $tile_ends] in tiles, [llength $strip_ends] in the strip"
foreach side {max min} {
  report_worst tile $side -to $tile_ends
  report_worst strip $side -to $strip_ends
}

# Unconstrained endpoints
# check_setup is silent when it finds none.
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
if {$text ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained]} {
  error "unread check_setup output: $text"
}
puts "unconstrained endpoints $unconstrained"
puts $text

puts [format "flat timing complete in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
