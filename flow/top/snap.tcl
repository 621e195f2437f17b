# ==========================================================================
# snap.tcl : align a macro's pins with the routing tracks
# ==========================================================================

# Moves a placed macro by less than one track period so that pin centres
# lie on the tracks of the layers given: by default the layer of the first
# signal pin and the one above it. For each layer a pin on that layer is
# taken where there is one. Where the horizontal (or vertical) layers cannot
# all be met, the first one given wins. The router finds no access point on
# a pin that sits between tracks.
proc snap_macro_to_tracks {inst_name {layer_names {}}} {
  set block [ord::get_db_block]
  set tech  [$block getTech]
  set inst  [$block findInst $inst_name]

  set pins {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {![dict exists $pins [$layer getName]]} {
      dict set pins [$layer getName] [$term getBBox]
    }
    if {![info exists first_layer]} {
      set first_layer $layer
    }
  }
  if {![llength $layer_names]} {
    set above [$tech findRoutingLayer [expr {[$first_layer getRoutingLevel] + 1}]]
    set layer_names [list [$first_layer getName] [$above getName]]
  }

  # Each layer gives the shifts that put its pin on a track.
  set rules {HORIZONTAL {} VERTICAL {}}
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    set box [expr {[dict exists $pins $name] ? [dict get $pins $name] : [dict get $pins [$first_layer getName]]}]
    set grid [$block findTrackGrid $layer]
    set direction [$layer getDirection]
    if {$direction eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict lappend rules $direction [list [expr {($origin - $center) % $step}] $step]
  }

  set shifts {}
  foreach direction {VERTICAL HORIZONTAL} {
    set layer_rules [dict get $rules $direction]
    set best 0
    if {[llength $layer_rules]} {
      lassign [lindex $layer_rules 0] best step
      if {$best > $step / 2} { set best [expr {$best - $step}] }
      set span 1
      foreach rule $layer_rules { set span [expr {$span * [lindex $rule 1]}] }
      set found ""
      for {set shift 0} {$shift < $span && $shift < 4096} {incr shift} {
        foreach candidate [list $shift [expr {-$shift}]] {
          set fits 1
          foreach rule $layer_rules {
            lassign $rule residue pitch
            if {($candidate - $residue) % $pitch != 0} { set fits 0 }
          }
          if {$fits && $found eq ""} { set found $candidate }
        }
        if {$found ne ""} { break }
      }
      if {$found ne ""} { set best $found }
    }
    lappend shifts $best
  }
  lassign $shifts shift_x shift_y

  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $location 0] + $shift_x}] [expr {[lindex $location 1] + $shift_y}]
  $inst setPlacementStatus $status
  return [list $shift_x $shift_y]
}
