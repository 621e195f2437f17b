# ==========================================================================
# flat_timing_sta.tcl : top and tiles timed flat in OpenSTA
# ==========================================================================

set started  [clock milliseconds]
set flat     $::env(FLAT_DIR)
set corner   $::env(FLAT_CORNER)
set mode     $::env(SIGNOFF_MODE)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
sta::set_thread_count $::env(THREADS)
puts "flat timing: mode $mode, corner $corner"
puts "timer OpenSTA [sta::version]"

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
# No tile view is read, so pst_tile links to the tile's routed netlist.
# Fill, decap and tap cells have no Liberty view and become empty boxes.
read_verilog $flat/inputs/pst_tile/final.v
read_verilog $flat/inputs/pst_top/final.v
link_design pst_top

# Parasitics
set tiles [get_cells -filter "ref_name == pst_tile" *]
read_spef $flat/pst_top.spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $flat/pst_tile.spef
}
puts "tile parasitics read for [llength $tiles] instances"
report_parasitic_annotation

# Clock gates in shift
# OpenSTA 3.1.0 loses the rising clock through the kit's ICG cells when SE is
# held at 1. The condition of their fall-only CLK to GCLK arc is then true,
# which disables the unconditional arc that carries both edges. SE of each
# gate is therefore set to don't-care in shift, so that the unconditional arc
# (with the same fall delay) is timed. scan_en still holds every gate open.
set held_pins {}
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set held_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  set_logic_dc $held_pins
  puts "clock gate SE pins set to don't-care: [llength $held_pins]"
}

# Constraints
# The SDC takes its mode and the state of the clock tree from these two
# variables. Behind the tree, the port budgets count from the mean clock
# arrival of every register, those inside the tiles included.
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
  report_worst_slack -$side -digits 2
  report_tns -$side -digits 2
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
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout capacitance slew}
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

# Clock arrivals of the strip's and the tiles' registers
# Each register counts midway between its early and late arrival, as the
# port budgets' mean does. The top's ECO reports the same two figures on the
# tiles' views ("clock balance" in its log), the tiles' registers there at
# their clk pins plus the midpoint of the view's tree.
set clock_sums {strip {0.0 0} tile {0.0 0}}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set side [expr {[string match "gen_tile*" [get_full_name $pin]] ? "tile" : "strip"}]
  lassign [dict get $clock_sums $side] sum count
  set mid [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  dict set clock_sums $side [list [expr {$sum + $mid}] [expr {$count + 1}]]
}
lassign [dict get $clock_sums strip] strip_sum strip_count
lassign [dict get $clock_sums tile] tile_sum tile_count
set strip_mean [expr {$strip_sum / $strip_count}]
set tile_mean [expr {$tile_sum / $tile_count}]
puts [format "clock arrival strip registers %.1f ps (%d), tiles' registers %.1f ps (%d), strip %+.1f ps" \
  $strip_mean $strip_count $tile_mean $tile_count [expr {$strip_mean - $tile_mean}]]
puts "port budget reference [get_full_name [lindex $::outside [expr {[lsearch $::outside -reference_pin] + 1}]]]"

# Flops and ports apart
# The scan lockup latches borrow time and read 0.0 ps of setup, which hides
# the flops and ports behind them.
set flop_ends [all_registers -edge_triggered -data_pins]
set sram_ends [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
  -filter "direction == input && name != clk"]
foreach side {max min} {
  report_worst flops $side -to $flop_ends
  report_worst srams $side -to $sram_ends
  report_worst inputs $side -from [all_inputs -no_clocks] -to $flop_ends
  report_worst outputs $side -to [all_outputs]
}

# Unconstrained endpoints
# check_setup is silent when it finds none. The clock gates' SE pins of shift
# mode are left out of the count, because scan_en holds them and only the
# don't-care above makes them endpoints.
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints
}
set listed 0
if {$text ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> listed]} {
  error "unread check_setup output: $text"
}
set held_names [lmap pin $held_pins {get_full_name $pin}]
set names {}
set held 0
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[lsearch -exact $held_names $name] >= 0} {
    incr held
  } else {
    lappend names $name
  }
}
if {[llength $names] + $held != $listed} {
  error "check_setup named [expr {[llength $names] + $held}] of $listed unconstrained endpoints"
}
puts "unconstrained clock gate SE pins held by scan_en: $held"
puts "unconstrained endpoints [llength $names]"
foreach name $names {
  puts "  $name"
}

puts [format "flat timing complete in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
