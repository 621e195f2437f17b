# ==========================================================================
# handoff_check.tcl : hand-off SDC read alone in OpenSTA
# ==========================================================================

set level     $::env(CHECK_LEVEL)
set corner    $::env(CHECK_CORNER)
set sdc       $::env(CHECK_SDC)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
sta::set_thread_count $::env(THREADS)

set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? "ok  " : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# Figures of the same mode and corner: the generator's, from the router on
# the working SDC, and the reference, from this timer on the working SDC
proc read_figures {path} {
  set figures [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set figures [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  return $figures
}
array set router [read_figures $::env(CHECK_FIGURES)]
set mode $router(mode)
set writing_reference [info exists ::env(CHECK_WRITE_REFERENCE)]
if {$writing_reference} {
  puts "hand-off reference: $level, mode $mode, corner $corner, [file tail $::env(CHECK_WORKING_SDC)]"
} else {
  array set reference [read_figures $::env(CHECK_REFERENCE)]
  set tolerance $::env(CHECK_TOLERANCE)
  puts "hand-off check: $level, mode $mode, corner $corner, [file tail $sdc]"
}

# Nothing sourced and no variable read
set file [open $sdc]
set text [read $file]
close $file
set words {}
foreach pattern {{\msource\M} {\$} {\minfo\s+exists\M} {\mif\s*\{} {\mglobal\M} {\mupvar\M}} {
  if {[regexp $pattern $text found]} {
    lappend words $found
  }
}
verdict [expr {![llength $words]}] "stands alone (sources nothing, reads no variable) [join $words]"

# ==========================================================================
# Design
# ==========================================================================

foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    read_liberty $lib
  }
}
foreach lib $::env(CHECK_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)

# OpenSTA 3.1.0 passes no rising edge through the kit's ICG cells while SE
# is held at 1, which scan_en does in shift. SE of every gate is set to
# don't-care there, so that the arc that carries both edges is timed.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  puts "clock gates with SE at don't-care: [llength $gates]"
}

# Worst slack of the port paths of one side
proc port_slack {side direction} {
  set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
  set paths [find_timing_paths -path_delay $side -$direction $ports -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

# Worst slack of the paths that end inside the level, at a register or a
# macro pin, not at an output port. The port paths may differ between the
# two constraint sets (the check below), and must not hide this figure.
proc inner_slack {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set port [get_ports -quiet $end]
    if {$port eq "" || [get_property $port direction] ne "output"} {
      return [format %.2f [get_property $path slack]]
    }
  }
  if {![llength $paths]} {
    return none
  }
  error "inner_slack: the [llength $paths] worst $side paths all end at output ports"
}


proc level_slacks {} {
  set slacks [dict create setup [format %.2f [worst_slack -max]] hold [format %.2f [worst_slack -min]] \
    inner_setup [inner_slack max] inner_hold [inner_slack min]]
  foreach {label side direction} {input_setup max from input_hold min from output_setup max to output_hold min to} {
    dict set slacks $label [port_slack $side $direction]
  }
  return $slacks
}

# The reference run reads the working SDC in the mode of the figures, with
# the clock propagated as the flow and the sign-off have it, and writes its
# worst slacks. Comparing the hand-off SDC with it in the same timer leaves
# the constraints as the only difference: the router's timer read the
# grade tile's inner setup 5 ps below OpenSTA on the same constraints.
if {$writing_reference} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_WORKING_SDC)
  set_propagated_clock [all_clocks]
  set file [open $::env(CHECK_WRITE_REFERENCE) w]
  dict for {label value} [level_slacks] {
    puts $file "${label}_slack_ps $value"
    puts [format "reference %-12s slack %8s ps, router %8s ps" $label $value $router(${label}_slack_ps)]
  }
  close $file
  exit 0
}

read_sdc $sdc

# ==========================================================================
# Checks
# ==========================================================================

report_checks -path_delay max -unconstrained -format end -group_path_count 5
set paths [find_timing_paths -path_delay max -unconstrained -group_path_count 1000000 -endpoint_path_count 1]
set open {}
foreach path $paths {
  if {[get_property $path slack] eq "INF" || [get_property $path slack] > 1e20} {
    lappend open [get_full_name [get_property $path endpoint]]
  }
}
verdict [expr {![llength $open]}] "unconstrained endpoints: [llength $open] [lrange $open 0 9]"

# A port without a delay is no endpoint of the timer, and an input's
# endpoints may be held by other paths, so every port is asked alone.
foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
  set open {}
  foreach port $ports {
    foreach path [find_timing_paths -$direction $port -path_delay max -unconstrained -group_path_count 1] {
      if {[get_property $path slack] eq "INF" || [get_property $path slack] > 1e20} {
        lappend open [get_full_name $port]
      }
    }
  }
  set kind [expr {$direction eq "from" ? "inputs" : "outputs"}]
  verdict [expr {![llength $open]}] "$kind with unconstrained paths: [llength $open] [lrange $open 0 9]"
}

set slacks [level_slacks]

# Every worst setup and hold slack must agree within the tolerance, inside
# the level and at the ports, and none may turn negative where the working
# SDC passes.
dict for {label here} $slacks {
  set there $reference(${label}_slack_ps)
  if {$here eq "none" || $there eq "none"} {
    verdict [expr {$here eq $there}] "worst $label slack: $here here, $there on the working SDC"
    continue
  }
  set gap [expr {$here - $there}]
  set text [format "worst %-12s slack %8.2f ps, working SDC %8.2f ps, gap %+6.2f ps (router %s)" \
    $label $here $there $gap $router(${label}_slack_ps)]
  if {$there >= 0 && $here < 0} {
    append text ", negative where the working SDC passes"
  }
  verdict [expr {abs($gap) <= $tolerance && ($there < 0 || $here >= 0)}] $text
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

puts [expr {$failures ? "hand-off check FAIL ($failures)" : "hand-off check ok"}]
exit [expr {$failures ? 1 : 0}]
