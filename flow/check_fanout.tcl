# ==========================================================================
# check_fanout.tcl : sinks of the receive and clone registers
# ==========================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage $::env(CHECK_STAGE)

# Sinks are counted through buffers and inverters, which repair may have
# added, so the figure is that of the logic and not of one net.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [sinks [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

set limit $::env(FANOUT_LIMIT)
set checked 0
set failed 0
set largest 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {_(receive|clone)(\\|\[|\$|$)} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set count [sinks [$output getNet]]
  set largest [expr {max($largest, $count)}]
  incr checked
  if {$count > $limit} {
    puts "over the limit: [$inst getName] drives $count sinks"
    incr failed
  }
}

puts "fanout: $checked registers, largest $largest sinks, limit $limit, $failed over"
if {$failed || !$checked} {
  error "fanout check failed"
}
