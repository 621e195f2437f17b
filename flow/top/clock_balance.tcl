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

# Useful skew on one register: a buffer between its leaf and its clock pin
proc delay_register_clock {pattern cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} { continue }
    set before [clock_arrival $inst]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -net [$leaf getName] -load_pins [list "[$inst getName]/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_delay -net_name clock_delay
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    estimate_parasitics -placement
    puts [format "clock delay: %s from %.1f to %.1f ps" [$inst getName] $before [clock_arrival $inst]]
  }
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

# ==========================================================================
# The tile's own tree from its timing view
# ==========================================================================

# The view gives the earliest and latest clock arrival at the tile's
# registers (min and max clock tree path) at the slow corner. Their midpoint
# at the slew of the tile's clk pin stands for the tile's own tree.
proc table_value {index values at} {
  set index [split $index ,]
  set values [split $values ,]
  for {set point 1} {$point < [llength $index] - 1} {incr point} {
    if {$at < [lindex $index $point]} { break }
  }
  set x0 [lindex $index $point-1]
  set x1 [lindex $index $point]
  set y0 [lindex $values $point-1]
  set y1 [lindex $values $point]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc tile_insertion {slew} {
  set file [open $::tile_build/pst_tile_SS.lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set table [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $type]
    if {![regexp -start $start $table $text -> template values]} {
      error "tile clock: no $type on the tile's clk pin"
    }
    set axis [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template]
    regexp $axis $text -> index
    set sum [expr {$sum + [table_value $index $values $slew]}]
  }
  return [expr {$sum / 2}]
}


# ==========================================================================
# Balance on routed wires
# ==========================================================================

# The balance at the clock-tree stage (tile_clock.tcl) judges the register
# tree and the tile trunk on placement estimates, and the trim above then
# slows the earlier side of each fork of the tile trunk. On extracted wires
# the derivative's register tree came out 36 ps faster than its estimate
# and the tile trunk 9 ps, and the trim added 7 ps to the tiles, so that the
# strip's registers were clocked 28 ps before the tiles' registers, which
# flat timing then takes as the port budgets' reference. The ECO measures
# the two again on its extracted wires, in the sign-off's terms: each
# register midway between its early and late arrival, and a tile's
# registers at its clk pin plus the midpoint of its view's tree.

# The slow corner's scene: SS where several corners are loaded, else the
# only one.
proc slow_scene {} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  return [expr {"SS" in $scenes ? "SS" : [lindex $scenes 0]}]
}

# A pin's rising clock arrival at the slow corner, midway between early and
# late, read from report_arrival as the sign-off's mean clock arrival is.
proc mid_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene [slow_scene] -digits 6 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock balance: no rising clk arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2}]
}

proc tile_clock_pins {} {
  return [lmap inst [instances_of pst_tile] { get_pins "[$inst getName]/clk" }]
}

# Strip registers less tiles' registers, in ps; negative where the strip is
# clocked first. The strip's registers are the sign-off's sinks of the tree
# (mean_clock_arrival, which leaves the tiles and SRAMs out as macros).
proc routed_offset {} {
  set tiles [tile_clock_pins]
  set slew [tcl::mathfunc::max {*}[lmap pin $tiles { get_property $pin slew_max }]]
  set strip [mean_clock_arrival clk [slow_scene]]
  set pins 0.0
  foreach pin $tiles {
    set pins [expr {$pins + [mid_arrival $pin]}]
  }
  set tile [expr {$pins / [llength $tiles] + [tile_insertion $slew]}]
  return [list [expr {$strip - $tile}] $strip $tile]
}

proc report_routed_balance {label} {
  lassign [routed_offset] offset strip tile
  puts [format "clock balance, %s: strip registers %.1f ps, tiles' registers %.1f ps (clk pin and view), strip %+.1f ps" \
    $label $strip $tile $offset]
  return $offset
}

# The loads of the clk port's net: the head of the tile trunk and the roots
# on the strip's side, which are the register tree's or its delay stages.
proc clock_port_loads {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  set trunk {}
  set strip {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[string match tile_clk_* [[$iterm getInst] getName]]} {
      lappend trunk $iterm
    } else {
      lappend strip $iterm
    }
  }
  return [list $trunk $strip]
}

# A buffer of MASTER between LOAD and its clock net, at the load's place;
# the ECO's detailed placement legalises it.
proc insert_clock_stage {load master name} {
  set block [ord::get_db_block]
  lassign [[$load getInst] getLocation] x y
  set input [$load getNet]
  $load disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $load connect $net
}

proc remove_clock_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}

# Delay stages go in at the root of the earlier side, ahead of the strip's
# roots or of the tile trunk's head. Each stage takes the master of the
# list that brings the two sides closest, and stages are added until they
# are within the tolerance or a stage no longer brings them closer.
proc balance_routed {masters tolerance max_stages} {
  set offset [report_routed_balance "routed, before"]
  set count 0
  while {abs($offset) > $tolerance && $count < $max_stages} {
    lassign [clock_port_loads] trunk strip
    set loads [expr {$offset < 0 ? $strip : $trunk}]
    set prefix [expr {$offset < 0 ? "register_clk_delay_routed" : "tile_clk_delay_routed"}]
    set stage {}
    foreach load $loads {
      set name ${prefix}_[llength $stage]_$count
      insert_clock_stage $load [lindex $masters 0] $name
      lappend stage [[ord::get_db_block] findInst $name]
    }
    set best ""
    foreach master $masters {
      foreach inst $stage {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      set trial [lindex [routed_offset] 0]
      if {$best eq "" || abs($trial) < abs($best_offset)} {
        set best $master
        set best_offset $trial
      }
    }
    foreach inst $stage {
      $inst swapMaster [[ord::get_db] findMaster $best]
    }
    puts [format "clock balance: stage %d, %d x %s at the %s roots, strip %+.1f ps" \
      $count [llength $stage] $best [expr {$offset < 0 ? "strip's" : "tile trunk's"}] $best_offset]
    incr count
    if {abs($best_offset) >= abs($offset)} {
      foreach inst $stage {
        remove_clock_stage $inst
      }
      puts "clock balance: the stage brought the sides no closer and was taken out"
      break
    }
    set offset $best_offset
  }
  puts [format "clock balance: %d stages added on routed wires, strip %+.1f ps" $count $offset]
}
