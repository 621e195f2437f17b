# ==========================================================================
# setup.tcl : kit, macro views and stage procedures of the top
# ==========================================================================

set build      $::env(TOP_BUILD)
set tile_build $::env(TILE_BUILD)
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set flow_dir   [file dirname [info script]]

source $flow_dir/settings.tcl
source $flow_dir/snap.tcl
set_thread_count $::env(THREADS)

# Kit and macro views
proc liberty_files {flavour corner} {
  set vt [dict get {R RVT L LVT SL SLVT} $flavour]
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    if {![file exists $file]} {
      set file $file.gz
    }
    lappend files $file
  }
  return $files
}

proc read_top_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::settings(repair_flavours) {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach sram $::settings(srams) {
    read_lef $::platform/lef/$sram.lef
  }
  read_lef $::tile_build/pst_tile.lef
}

proc read_top_liberty {{corner SS}} {
  foreach flavour $::settings(repair_flavours) {
    foreach file [liberty_files $flavour $corner] {
      read_liberty $file
    }
  }
  # The SRAMs have one view, which serves every corner.
  foreach sram $::settings(srams) {
    read_liberty $::lib_dir/$sram.lib
  }
  read_liberty $::tile_build/pst_tile_$corner.lib
}

# SLVT stays barred but where a step frees it.
proc bar_cells {{slvt 0}} {
  set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
  if {!$slvt && "SL" ni $::settings(flavours)} {
    lappend barred *_ASAP7_75t_SL
  } elseif {$slvt} {
    unset_dont_use *_ASAP7_75t_SL
    lappend barred SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL
  }
  set_dont_use $barred
}

# Constraints and wires
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Slow and fast views in one session, for repair at both corners. The
# tile's views were each written with one corner loaded.
proc read_top_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $::settings(repair_flavours) {
      foreach file [liberty_files $flavour $corner] {
        read_liberty -corner $corner $file
      }
    }
    foreach sram $::settings(srams) {
      read_liberty -corner $corner $::lib_dir/$sram.lib
    }
    read_liberty -corner $corner $::tile_build/pst_tile_$corner.lib
  }
}

# Stage databases
proc load_stage {name {corner SS}} {
  read_top_lefs
  if {[llength $corner] > 1} {
    read_top_corners $corner
  } else {
    read_top_liberty $corner
  }
  read_db $::build/$name.odb
  bar_cells
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Instances of one master, in the order of the number in their names
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
