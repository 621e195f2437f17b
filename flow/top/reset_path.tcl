# ==========================================================================
# reset_path.tcl : buffer chain from rst_n to the output valid
# ==========================================================================

# The port copy of the output valid takes the rst_n pin (Design Plan,
# section 5), so one path crosses the die from the west pin in a cycle,
# after the pin's 330 ps input delay. Repair buffered it every 50 um or so,
# since its wire estimate is an average of the layers, where the global
# route takes such a net on M6: eight stages of about 30 ps. The chain below
# has strong buffers at an even spacing instead, and the nets between them
# are kept from later repair.

# Buffers on a port's net, removed, so that its loads sit on the port's net
proc reset_path_unbuffer {port} {
  set net [[$::block findBTerm $port] getNet]
  set pending [list $net]
  set buffers {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      lappend buffers [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers $buffers
  }
  return [llength $buffers]
}

# Driver of a load pin named INSTANCE/PIN
proc reset_path_driver {pin_name} {
  set slash [string last / $pin_name]
  set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "reset_path_driver: $pin_name has no driver"
}

# Whether a load pin reaches pin D of TARGET through at most DEPTH logic
# cells, buffers not counted
proc reset_path_reaches {iterm target depth} {
  set inst [$iterm getInst]
  if {$inst eq $target} {
    return [expr {[[$iterm getMTerm] getName] eq "D"}]
  }
  if {$depth == 0 || [[$inst getMaster] isSequential]} {
    return 0
  }
  set next_depth [expr {[string match BUF* [[$inst getMaster] getName]] ? $depth : $depth - 1}]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal] && [reset_path_reaches $next $target $next_depth]} {
        return 1
      }
    }
  }
  return 0
}

# reset_path_chain PORT TARGET CELL SPACING PORT_CELL: CELL buffers at most
# SPACING um apart from PORT to the loads that reach register TARGET's D pin,
# which move beside the register first. The port's other loads get a
# PORT_CELL of their own beside the pin.
proc reset_path_chain {port target_pattern cell spacing port_cell} {
  set dbu [$::block getDbUnitsPerMicron]
  set targets {}
  foreach inst [$::block getInsts] {
    if {[string match $target_pattern [$inst getName]]} {
      lappend targets $inst
    }
  }
  if {[llength $targets] != 1} {
    error "reset_path_chain: [llength $targets] cells match $target_pattern, where one is the register"
  }
  set target [lindex $targets 0]
  set removed [reset_path_unbuffer $port]
  set net [[$::block findBTerm $port] getNet]
  set box [[$::block findBTerm $port] getBBox]
  set px [expr {double([$box xMin]) / $dbu}]
  set py [expr {double([$box yMin]) / $dbu}]
  lassign [$target getLocation] tx ty

  # Loads of the register's next state
  set cone {}
  set other {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[reset_path_reaches $iterm $target 4]} {
      lappend cone $name
      if {[$iterm getInst] ne $target} {
        [$iterm getInst] setLocation $tx $ty
      }
    } else {
      lappend other $name
    }
  }
  if {![llength $cone]} {
    error "reset_path_chain: no load of $port reaches [$target getName] (loads: $other)"
  }
  set cx [expr {double($tx) / $dbu}]
  set cy [expr {double($ty) / $dbu}]
  set length [expr {abs($cx - $px) + abs($cy - $py)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]

  # Chain, from the loads back to the pin
  set loads $cone
  set kept {}
  for {set i $stages} {$i >= 1} {incr i -1} {
    set share [expr {double($i - 1) / $stages}]
    set x [expr {$px + ($cx - $px) * $share}]
    set y [expr {$py + ($cy - $py) * $share}]
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
      -location [list [format %.3f $x] [format %.3f $y]] \
      -buffer_name ${port}_path_$i -net_name ${port}_path_$i
    # The new buffer's name gets a number, so it is found as the driver.
    set driver [reset_path_driver [lindex $loads 0]]
    if {$i < $stages} {
      lappend kept [[[$driver findITerm Y] getNet] getName]
    }
    set loads [list "[$driver getName]/A"]
  }

  # The pin's other loads
  if {[llength $other]} {
    insert_buffer -buffer_cell $port_cell -net [$net getName] -load_pins $other \
      -location [list [format %.3f $px] [format %.3f $py]] \
      -buffer_name ${port}_port -net_name ${port}_port
  }
  if {[llength $kept]} {
    set_dont_touch [get_nets $kept]
  }
  puts [format "reset path: %d buffers removed; %d other loads; %d loads of %s, %.1f um from %s; %d x %s" \
    $removed [llength $other] [llength $cone] [$target getName] $length $port $stages $cell]
}
