# ==========================================================================
# scan_stitch.tcl : scan chains ordered by place
# ==========================================================================

source [file dirname [info script]]/setup.tcl
load_stage place_global

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Flops are visited in bands of four rows, west to east and back, and the
# path is cut into equal chains. Each chain inverts at every flop (QN).
set band [expr {4 * 0.27 * $microns}]
set order {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend order [list $row $key $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] { lindex $entry 2 }]

set chains $settings(scan_chains)
set length [expr {([llength $order] + $chains - 1) / $chains}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The tie is cut and a buffer drives the port
  # from the last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $flops] flops"
}

# Ties left with no load go.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [llength [[$iterm getNet] getITerms]]
        incr loads [llength [[$iterm getNet] getBTerms]]
      }
    }
    if {$loads <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

global_connect
save_stage scan_stitch
