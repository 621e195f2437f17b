# ==========================================================================
# clock_gate_start_cells.tcl : start cells sized in place on short paths
# ==========================================================================

# Not part of the build. The SRAM clock-gating ECO's routed stage
# (flow/top/clock_gate_route.tcl) ran these lines after its timing repair at
# commit ff46415 (release 1.5), where the gates loaded the parents' clock
# nets and made setup paths of start cells short. The gates now have
# drivers of their own and the repair leaves no setup path short, so the
# stage no longer needs them. To run them again, put them back in that
# stage after repair_timing and its detailed_placement; they use the
# stage's start_cells, block and fits.

# Repair leaves fixed cells alone, so a setup path of start cells alone that
# the new clock arrivals made short stayed short. Each start cell on such a
# path, from the worst path on, takes the size of its kind that fits the
# free sites beside it and gives the best worst slack, and never moves.
proc worst_setup {} {
  return [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
}

set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^([A-Z0-9]+?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(R|L)$} [$master getName] -> kind]} {
      dict lappend sizes $kind [$master getName]
    }
  }
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  dict lappend row_cells [[$inst getBBox] yMin] $inst
}
set start_names [dict create]
foreach inst $start_cells {
  dict set start_names [$inst getName] 1
}

# Sizes and flavours (RVT, LVT) of the cell's kind that fit, best first
set resized 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $start_names $name]} { continue }
    dict unset start_names $name
    set start_master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(R|L)$} $start_master -> kind]} { continue }
    set best $start_master
    set best_slack [worst_setup]
    foreach cell [dict get $sizes $kind] {
      replace_cell $name $cell
      if {[fits $inst] && [worst_setup] > $best_slack} {
        set best $cell
        set best_slack [worst_setup]
      }
    }
    replace_cell $name $best
    if {$best ne $start_master} {
      incr resized
    }
  }
  if {[worst_setup] >= 0} { break }
}
puts "start cells resized in place on short paths: $resized, worst setup slack [worst_setup]"
