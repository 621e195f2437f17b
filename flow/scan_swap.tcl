# ==========================================================================
# scan_swap.tcl : every DFFHQN flop becomes its SDFH scan twin
# ==========================================================================

source [file dirname [info script]]/setup.tcl
load_stage grid

# The twins have other pins (SE, SI), so each flop is made anew under its
# own name and its nets are joined again. SI stays open until the stitch.
set block [ord::get_db_block]
set tech_db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} {
    continue
  }
  set twin [$tech_db findMaster SDFHx${size}_$suffix]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

global_connect
save_stage scan_swap
