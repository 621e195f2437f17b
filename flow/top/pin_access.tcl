# ==========================================================================
# pin_access.tcl : routed pin-access trial of one turned SRAM
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(TRIAL_DIR)
set threads  $::env(THREADS)
set orient   [expr {[info exists ::env(TRIAL_ORIENT)] ? $::env(TRIAL_ORIENT) : "R90"}]
set ram      fakeram_256x128
file mkdir $out

# --------------------------------------------------------------------------
# Trial netlist
# --------------------------------------------------------------------------

# One register on every pin of the macro. The write side is a shift chain
# from one input port, so every register has a driven D.
set verilog [open $out/trial.v w]
puts $verilog "module pin_access_trial (input clk, input din, output dout);"
puts $verilog "  wire \[127:0\] rd_out;"
puts $verilog "  wire \[127:0\] wd_in;"
puts $verilog "  wire \[7:0\] addr_in;"
puts $verilog "  wire we_in;"
puts $verilog "  wire ce_in;"
puts $verilog "  wire \[127:0\] rd_q;"
set drives {}
for {set bit 0} {$bit < 128} {incr bit} { lappend drives "wd_in\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend drives "addr_in\[$bit\]" }
lappend drives we_in ce_in
set previous din
set index 0
foreach net $drives {
  puts $verilog "  DFFHQNx1_ASAP7_75t_R write_reg_$index (.CLK(clk), .D($previous), .QN($net));"
  set previous $net
  incr index
}
for {set bit 0} {$bit < 128} {incr bit} {
  puts $verilog "  DFFHQNx1_ASAP7_75t_R read_reg_$bit (.CLK(clk), .D(rd_out\[$bit\]), .QN(rd_q\[$bit\]));"
}
puts $verilog "  assign dout = rd_q\[127\];"
puts $verilog "  $ram u_ram (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));"
puts $verilog "endmodule"
close $verilog

# --------------------------------------------------------------------------
# Read design
# --------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/$ram.lef
foreach lib {SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_liberty $platform/lib/NLDM/$ram.lib
read_verilog $out/trial.v
link_design pin_access_trial
set_thread_count $threads

create_clock -name clk -period 740.7 [get_ports clk]
source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The macro's pin edge faces a register field at least 20 um deep, as one
# bank of the window store does beside its channel. R0 is the control.
initialize_floorplan -die_area {0 0 110 110} -core_area {1.08 1.08 108.92 108.92} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

set location [dict get {R90 {13.0 50.0} MXR90 {13.0 30.0} R0 {50.0 13.0} MY {30.0 13.0}} $orient]
place_macro -macro_name u_ram -location $location -orientation $orient -exact
source [file dirname [info script]]/snap.tcl
set shift [snap_macro_to_tracks u_ram]
puts "trial: snapped by $shift dbu"
set ram_inst [[ord::get_db_block] findInst u_ram]
$ram_inst setPlacementStatus FIRM
set ram_box [$ram_inst getBBox]
puts [format "trial: %s at %s, box %.3f %.3f %.3f %.3f um" $ram $orient \
  [ord::dbu_to_microns [$ram_box xMin]] [ord::dbu_to_microns [$ram_box yMin]] \
  [ord::dbu_to_microns [$ram_box xMax]] [ord::dbu_to_microns [$ram_box yMax]]]

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Turned, the macro's M4 supply bars run upright beside the M5 straps, so
# M6 straps cross them and reach down by stacked vias.
set ram_grid [expr {[info exists ::env(TRIAL_RAM_GRID)] ? $::env(TRIAL_RAM_GRID) : 1}]
if {$ram_grid} {
  define_pdn_grid -name ram -macro -instances u_ram -halo {1.0 1.0 1.0 1.0}
  if {$orient in {R0 MY}} {
    add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
    add_pdn_connect -grid ram -layers {M4 M5}
    add_pdn_connect -grid ram -layers {M5 M6}
  } else {
    add_pdn_stripe -grid ram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.0
    add_pdn_connect -grid ram -layers {M4 M6}
  }
}
pdngen

# --------------------------------------------------------------------------
# Place
# --------------------------------------------------------------------------

place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
check_placement

global_route -allow_congestion

# --------------------------------------------------------------------------
# Pin stubs
# --------------------------------------------------------------------------

# TRIAL_STUB draws an M4 stub from each pin out of the macro, with a V4
# via on it outside the macro. A narrow stub is a 24 nm wrong-way wire over
# the pin, ended by the kit's VIA45 (narrow) or by a via whose M4 pad keeps
# to the stub's width (narrow_via). A wide stub is a 48 x 72 nm rectangle
# that meets the pin's outer edge, wide enough for the deck's 44 nm of
# horizontal M4 width. The stubs are FIXED, because the router rips up the
# wire of a net that it has not finished.
set stub [expr {[info exists ::env(TRIAL_STUB)] ? $::env(TRIAL_STUB) : "none"}]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set stubs 0

if {$stub ne "none"} {
  set stub_via [odb::dbVia_create [ord::get_db_block] VIA45_STUB]
  odb::dbBox_create $stub_via $m4 -12 -23 12 23
  odb::dbBox_create $stub_via [$tech findLayer V4] -12 -12 12 12
  odb::dbBox_create $stub_via [$tech findLayer M5] -12 -23 12 23

  foreach term [$ram_inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin yMin] == [$ram_box yMin]} {
      set outward -1
    } elseif {[$pin yMax] == [$ram_box yMax]} {
      set outward 1
    } else {
      continue
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m4 FIXED
    if {$stub in {narrow narrow_via}} {
      # Two M4 pitches out, so that the stub meets the layer's area rule
      $encoder addPoint $x $y
      $encoder addPoint $x [expr {$y + $outward * 96}]
    } else {
      $encoder addPoint $x [expr {$y + $outward * 48}]
      $encoder addRect -24 -36 24 36
    }
    if {$stub eq "narrow_via"} {
      $encoder addVia $stub_via
    } else {
      $encoder addTechVia [$tech findVia VIA45]
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    incr stubs
  }
}
puts "trial: $stub stubs on $stubs pins"

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

set route_args [expr {[info exists ::env(TRIAL_ROUTE_ARGS)] ? $::env(TRIAL_ROUTE_ARGS) : ""}]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 {*}$route_args

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $report
}

# A pin that the router reached has a wire on its net.
set unrouted 0
foreach term [$ram_inst getITerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "trial: router violations $violations"
puts "trial: macro pins without wire $unrouted"

write_def $out/trial.def
set summary [open $out/summary.txt w]
puts $summary "orientation $orient"
puts $summary "stub $stub"
puts $summary "router_violations $violations"
puts $summary "pins_without_wire $unrouted"
close $summary
