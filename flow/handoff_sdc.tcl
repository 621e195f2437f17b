# ==========================================================================
# handoff_sdc.tcl : standalone constraints of one level, mode and corner
# ==========================================================================

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_SDC)

if {$level eq "pst_top"} {
  source [file dirname [info script]]/top/setup.tcl
} else {
  source [file dirname [info script]]/setup.tcl
}

# Working constraints, read as sign-off reads them: after the parasitics,
# so that their reference register is chosen on the extracted clock tree.
if {$level eq "pst_top"} {
  read_top_lefs
  read_top_liberty $corner
} else {
  read_kit_liberty $corner
}
read_db $build/final.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Worst slack, overall and on the port paths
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

set slacks [dict create setup [format %.2f [worst_slack -max]] hold [format %.2f [worst_slack -min]] \
  inner_setup [inner_slack max] inner_hold [inner_slack min]]
foreach {label side direction} {input_setup max from input_hold min from output_setup max to output_hold min to} {
  dict set slacks $label [port_slack $side $direction]
}
puts "working constraints, worst slack in ps: $slacks"

# ==========================================================================
# Mean clock arrival
# ==========================================================================

# Rising-edge registers only. Clock gates and macros carry no register of
# this level's tree and are left out, as in the working constraints. The
# clock rises at 0, which the resolved create_clock is checked for below.
# The mean is the insertion delay that a chip's tree must match. The port
# delays take the reference register's own arrival instead (below).
set clock [get_clocks clk]
set early_sum 0.0
set late_sum  0.0
set count     0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set drives_clock 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
  set late_sum  [expr {$late_sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {!$count} {
  error "handoff_sdc: no register of clk has a clock arrival"
}
set early [expr {$early_sum / $count}]
set late  [expr {$late_sum / $count}]
set mean  [expr {($early + $late) / 2}]
puts [format "mean clock arrival %.2f ps (early %.2f, late %.2f) over %d registers, %s %s" \
  $mean $early $late $count $mode $corner]

# ==========================================================================
# Resolved constraints
# ==========================================================================

# The timer writes every constraint out resolved to single objects. Each
# line is then sorted into a section, and lines that differ only in their
# port are joined into one command.
set resolved [file rootname $output].resolved.sdc
write_sdc -digits 4 $resolved

set sections {
  clock       {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate}
  mode        {set_case_analysis}
  environment {set_driving_cell set_load}
  budgets     {set_input_delay set_output_delay}
  exceptions  {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}
  limits      {set_max_fanout set_max_transition set_max_capacitance}
}
set titles {
  clock       "Clock"
  mode        "Mode setting"
  environment "Drivers and loads"
  budgets     "Port budgets"
  exceptions  "Exceptions"
  limits      "Limits"
}

# Continued lines are joined into one command first.
set file [open $resolved]
set lines {}
set pending ""
foreach line [split [read $file] "\n"] {
  append pending $line
  if {[string index $line end] eq "\\"} {
    append pending "\n"
    continue
  }
  lappend lines $pending
  set pending ""
}
close $file
file delete $resolved

set references [dict create]
foreach line $lines {
  if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
    continue
  }
  regexp {^[a-z_]+} $line command
  if {$command eq "create_clock" && [string match "*-waveform*" $line]} {
    error "handoff_sdc: the arrivals assume a clock that rises at 0: $line"
  }
  set section ""
  dict for {name commands} $sections {
    if {$command in $commands} {
      set section $name
    }
  }
  if {$section eq ""} {
    error "handoff_sdc: no section for $command"
  }

  # Reference pin replaced by its own clock arrival
  # OpenSTA times a port delay against a reference pin at the pin's late
  # arrival in a setup check and at its early arrival in a hold check, on
  # inputs and outputs alike, and credits no common clock path to it. The
  # launching or capturing register inside is timed on its propagated
  # clock in both constraint sets, so only the reference moves: -max takes
  # the late arrival and -min the early one, added to an input delay and
  # subtracted from an output delay.
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $line -> command value options reference objects]} {
    if {![dict exists $references $reference]} {
      set pin [get_pins $reference]
      if {[llength $pin] != 1} {
        error "handoff_sdc: reference pin $reference names [llength $pin] pins"
      }
      dict set references $reference [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      puts [format "tree reference %s, early %.2f ps, late %.2f ps" $reference {*}[dict get $references $reference]]
    }
    lassign [dict get $references $reference] reference_early reference_late
    set arrival [expr {"-max" in [split $options] ? $reference_late : $reference_early}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [format %.2f [expr {$value + $sign * $arrival}]]
    set line "$command $value $options $objects"
  }

  set port ""
  if {![regexp {^(.*) \[get_ports \{([^ \}]+)\}\]$} $line -> head port]} {
    set head $line
  }
  if {![info exists ports($section,$head)]} {
    lappend heads($section) $head
    set ports($section,$head) {}
  }
  if {$port ne ""} {
    lappend ports($section,$head) $port
  }
}

# ==========================================================================
# Standalone SDC
# ==========================================================================

proc rule {channel} {
  puts $channel "# [string repeat = 74]"
}

set name [file tail $output]
set file [open $output w]
rule $file
puts $file "# $name : $level constraints, $mode mode, $corner corner"
rule $file
puts $file ""
puts $file "# Port delays count from the edge at the clock port clk. The budgets of"
puts $file "# the working constraints count from the clock pin of one register, the"
puts $file "# one nearest the mean clock arrival (the reference register), so every"
puts $file "# delay below holds that register's insertion delay, as measured on the"
puts $file "# routed database at this corner:"
puts $file "#"
puts $file [format "#   registers                  %d" $count]
puts $file [format "#   mean clock arrival         %.2f ps" $mean]
puts $file [format "#   early and late means       %.2f ps, %.2f ps" $early $late]
dict for {reference arrivals} $references {
  puts $file [format "#   reference, early and late  %.2f ps, %.2f ps" {*}$arrivals]
}
puts $file "#"
puts $file "# The arrivals were taken at the clock pins with this corner's Liberty,"
puts $file "# the extracted parasitics, the derates below and the propagated clock."
puts $file "# The mean is midway between the early and late means over every"
puts $file "# rising-edge register of the level (clock gates and macros left out),"
puts $file "# and is the insertion delay that a chip's tree must match."
puts $file "#"
puts $file "# Input delays add the reference register's late arrival to -max and its"
puts $file "# early arrival to -min. Output delays subtract the late arrival from -max"
puts $file "# and the early arrival from -min. This is how a timer reads a delay"
puts $file "# against a reference pin: at the pin's late arrival in a setup check and"
puts $file "# its early arrival in a hold check, without common-path credit. A port's"
puts $file "# budget is its delay less the arrival for an input, and plus the arrival"
puts $file "# for an output."
puts $file ""
puts $file "current_design $level"

dict for {section title} $titles {
  if {![info exists heads($section)]} {
    continue
  }
  puts $file ""
  rule $file
  puts $file "# $title"
  rule $file
  puts $file ""
  if {$section eq "exceptions"} {
    puts $file "# As the working constraints set them in this mode, resolved to leaf"
    puts $file "# pins. The reason for each stands beside it in constraints/$level.sdc"
    puts $file "# of the commit that the manifest names."
    puts $file ""
  }
  if {$section eq "mode" && $mode eq "shift"} {
    puts $file "# With SE held at 1, OpenSTA 3.1.0 passes no rising edge through the kit's"
    puts $file "# ICG cells and leaves their registers untimed. In such a timer, set the"
    puts $file "# gates' SE pins to don't-care (set_logic_dc) before reading this file."
    puts $file ""
  }
  foreach head $heads($section) {
    set names $ports($section,$head)
    if {![llength $names]} {
      puts $file $head
      continue
    }
    set rows {}
    for {set first 0} {$first < [llength $names]} {incr first 6} {
      lappend rows [join [lrange $names $first [expr {$first + 5}]]]
    }
    puts $file "$head \[get_ports \{[join $rows " \\\n    "]\}\]"
  }
}
close $file

# Figures for the check in the open timer
set figures [open [file rootname $output].figures w]
puts $figures "level $level"
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "registers $count"
puts $figures [format "mean_arrival_ps %.2f" $mean]
puts $figures [format "early_arrival_ps %.2f" $early]
puts $figures [format "late_arrival_ps %.2f" $late]
dict for {reference arrivals} $references {
  puts $figures "reference_pin $reference"
  puts $figures [format "reference_early_ps %.2f" [lindex $arrivals 0]]
  puts $figures [format "reference_late_ps %.2f" [lindex $arrivals 1]]
}
dict for {label slack} $slacks {
  puts $figures "${label}_slack_ps $slack"
}
close $figures
puts "wrote $output"
