# ==========================================================================
# clock_balance.tcl : leaf drivers and port registers after the tree
# ==========================================================================

proc register_master {master} {
  return [regexp {^(SDFH|DFF|DLL|DHL)} [$master getName]]
}

proc clock_stop_master {master} {
  return [regexp {^(ICG|fakeram|pst_tile)} [$master getName]]
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# Registers that an input port reaches, or that reach an output port,
# through logic alone. The clock and scan enable don't count.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach {direction from to} {INPUT isInputSignal isOutputSignal OUTPUT isOutputSignal isInputSignal} {
    set queue {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getName] ni {clk scan_en}} {
        lappend queue [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm $from]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[register_master $master]} {
          dict set found [$inst getName] $inst
        } elseif {![clock_stop_master $master]} {
          foreach next [$inst getITerms] {
            if {[$next $to] && [$next getNet] ne "NULL"} {
              lappend queue [$next getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Leaf drivers whose sinks see a slow edge get the strongest clock buffer.
proc strengthen_clock_leaves {limit buffer} {
  set strong [[ord::get_db] findMaster $buffer]
  set swapped 0
  set done [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![register_master [$inst getMaster]]} { continue }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $done [$net getId]]} { continue }
    if {[get_property [get_pins "[$inst getName]/CLK"] slew_max] <= $limit} { continue }
    dict set done [$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] getName] ne $buffer} {
      $driver_inst swapMaster $strong
      incr swapped
    }
  }
  puts "clock leaf drivers strengthened: $swapped"
}

# A leaf that stays slow with the strongest driver is split: a second
# driver on the same parent net takes the sinks farther from the first.
proc split_clock_leaves {limit buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set slow {}
  set done [dict create]
  foreach inst [$block getInsts] {
    if {![register_master [$inst getMaster]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $done [$net getId]]} { continue }
    dict set done [$net getId] 1
    if {[get_property [get_pins "[$inst getName]/CLK"] slew_max] > $limit} {
      lappend slow $net
    }
  }

  set split 0
  foreach net $slow {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set driver_inst [$driver getInst]
    set parent [[$driver_inst findITerm A] getNet]
    if {$parent eq "NULL"} { continue }
    lassign [$driver_inst getLocation] driver_x driver_y

    set sinks {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || ![register_master [$sink getMaster]]} { continue }
      lassign [$sink getLocation] x y
      lappend sinks [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set far [lrange [lsort -integer -decreasing -index 1 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
    if {[llength $far] == 0} { continue }

    set sum_x 0
    set sum_y 0
    foreach sink $far {
      incr sum_x [lindex $sink 2]
      incr sum_y [lindex $sink 3]
    }
    set name "[$driver_inst getName]_split"
    set clone [odb::dbInst_create $block $master $name]
    $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block "[$net getName]_split"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $parent
    [$clone findITerm Y] connect $clone_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr split
  }
  puts "clock leaves split: $split"
}

# Port registers later than the mean by more than the window move to the
# nearest leaf net whose sinks arrive close to the mean. Only nets that
# already clock registers are taken, so no trunk gets a new load.
proc pull_port_registers {window} {
  set registers [port_registers]
  set arrivals [lmap inst $registers { clock_arrival $inst }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set leaves {}
  set done [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![register_master [$inst getMaster]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $done [$net getId]]} { continue }
    dict set done [$net getId] 1
    set arrival [clock_arrival $inst]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $arrival > $mean + 5 || $arrival < $mean - 20} { continue }
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }

  set moved 0
  foreach inst $registers arrival $arrivals {
    if {$arrival - $mean <= $window} { continue }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { continue }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
  puts [format "port registers: %d, mean arrival %.1f ps, moved %d to leaves near the mean" \
    [llength $registers] $mean $moved]
}

proc report_port_arrivals {} {
  set registers [port_registers]
  set arrivals [lmap inst $registers { clock_arrival $inst }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "port register arrivals: mean %.1f, from %+.1f to %+.1f ps" $mean [expr {$low - $mean}] [expr {$high - $mean}]]
}

# Tile branches are matched by length, but routed wires differ with the
# congestion they cross. At each fork of the tile trunk, the first buffer
# on the earlier side takes the one of the trim masters that brings the
# mean clk arrivals of the two sides closest.
proc side_arrival {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc trim_tile_branches {masters tolerance} {
  set below [dict create]
  set children [dict create]
  foreach inst [instances_of pst_tile] {
    set pin [get_pins "[$inst getName]/clk"]
    set net [[$inst findITerm clk] getNet]
    set child ""
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set buffer [$driver getInst]
      set name [$buffer getName]
      dict lappend below $name $pin
      if {$child ne "" && (![dict exists $children $name] || $child ni [dict get $children $name])} {
        dict lappend children $name $child
      }
      set child $buffer
      set net [[$buffer findITerm A] getNet]
    }
    set head $child
  }

  set trimmed 0
  set queue [list $head]
  while {[llength $queue]} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $children [$buffer getName]]} { continue }
    set sides [dict get $children [$buffer getName]]
    lappend queue {*}$sides
    if {[llength $sides] != 2} { continue }

    lassign $sides west east
    set west_pins [dict get $below [$west getName]]
    set east_pins [dict get $below [$east getName]]
    set gap [expr {[side_arrival $east_pins] - [side_arrival $west_pins]}]
    if {abs($gap) <= $tolerance} { continue }
    set early [expr {$gap > 0 ? $west : $east}]
    set best [[$early getMaster] getName]
    set best_gap $gap
    foreach master $masters {
      $early swapMaster [[ord::get_db] findMaster $master]
      set trial [expr {[side_arrival $east_pins] - [side_arrival $west_pins]}]
      if {abs($trial) < abs($best_gap)} {
        set best $master
        set best_gap $trial
      }
    }
    $early swapMaster [[ord::get_db] findMaster $best]
    puts [format "tile clock trim: %s %s, sides %+.1f ps apart, now %+.1f" \
      [$early getName] $best $gap $best_gap]
    incr trimmed
  }
  puts "tile clock trim: $trimmed forks trimmed"
}
