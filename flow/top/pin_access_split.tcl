# ==========================================================================
# pin_access_split.tcl : routed pin-access trial of one split bank
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(TRIAL_DIR)
set threads  $::env(THREADS)
set ram      fakeram_256x64
set channel  14.0
file mkdir $out

# --------------------------------------------------------------------------
# Trial netlist
# --------------------------------------------------------------------------

# One window-store bank made of two 256 x 64 halves with one register on
# every pin. Address, write enable and chip enable are shared, as the
# halves of one bank share them. The write side is a shift chain.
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
foreach half {0 1} {
  set range "\[[expr {64 * $half + 63}]:[expr {64 * $half}]\]"
  puts $verilog "  $ram u_ram_$half (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in),\
    .wd_in(wd_in$range), .rd_out(rd_out$range));"
}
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

# The halves stand upright, the even one at MY and the odd one at R0, with
# their pin edges facing one channel, as a pair of the window store does.
initialize_floorplan -die_area {0 0 110 110} -core_area {1.08 1.08 108.92 108.92} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
source [file dirname [info script]]/snap.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[[ord::get_db] findMaster $ram] getWidth]]
set rams {}
foreach half {0 1} orientation {MY R0} x [list 30.0 [expr {30.0 + $width + $channel}]] {
  place_macro -macro_name u_ram_$half -location [list $x 30.0] -orientation $orientation -exact
  set shift [snap_macro_to_tracks u_ram_$half]
  set inst [$block findInst u_ram_$half]
  $inst setPlacementStatus FIRM
  lappend rams $inst
  set box [$inst getBBox]
  puts [format "trial: u_ram_%d at %s, moved by %s dbu, box %.3f %.3f %.3f %.3f um" $half $orientation $shift \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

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

define_pdn_grid -name ram -macro -cells $ram -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
pdngen

# --------------------------------------------------------------------------
# Place and route
# --------------------------------------------------------------------------

place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
check_placement

global_route -allow_congestion
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $report
}

set unrouted 0
foreach inst $rams {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
}
puts "trial: router violations $violations"
puts "trial: macro pins without wire $unrouted"

write_def $out/trial.def
set summary [open $out/summary.txt w]
puts $summary "orientation MY R0"
puts $summary "router_violations $violations"
puts $summary "pins_without_wire $unrouted"
close $summary
