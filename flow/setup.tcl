# ==========================================================================
# setup.tcl : kit, settings and stage procedures for every step
# ==========================================================================

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# CONFIG names the settings when they are not the design's own (the speed
# grade pst_tile_1500 of pst_tile).
set config $design
if {[info exists ::env(CONFIG)]} {
  set config $::env(CONFIG)
}
source [file dirname [info script]]/$config.settings.tcl
set_thread_count $::env(THREADS)

# Options that only the present router takes come from its hook file.
proc router_options {step} {
  return {}
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Kit views
proc flavour_lef {flavour} {
  return $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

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

proc read_kit_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::settings(repair_flavours) {
    read_lef [flavour_lef $flavour]
  }
}

# With several corners, setup and hold are repaired at all of them.
proc read_kit_liberty {corners} {
  if {[llength $corners] == 1} {
    foreach flavour $::settings(repair_flavours) {
      foreach file [liberty_files $flavour $corners] {
        read_liberty $file
      }
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $::settings(repair_flavours) {
      foreach file [liberty_files $flavour $corner] {
        read_liberty -corner $corner $file
      }
    }
  }
}

# SLVT stays barred but where a step frees it.
proc bar_cells {{slvt 0}} {
  set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
  if {!$slvt && "SL" ni $::settings(flavours)} {
    lappend barred *_ASAP7_75t_SL
  }
  set_dont_use $barred
}

# Constraints and wires
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Stage databases
proc load_stage {name {corners ""}} {
  if {$corners eq ""} {
    set corners $::settings(repair_corners)
  }
  read_kit_liberty $corners
  read_db $::build/$name.odb
  bar_cells
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# Timing summary by loop stage
proc stage_endpoints {stage} {
  set pins {}
  foreach cell [get_cells -hierarchical *${stage}_*] {
    if {[get_property $cell is_sequential]} {
      lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  return $pins
}

proc report_stages {} {
  foreach stage {stage1 stage2 stage3 stage4} {
    set worst ""
    set count 0
    foreach pin [stage_endpoints $stage] {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
      incr count
    }
    puts [format "stage slack %s %.1f ps at %s (%d endpoints)" $stage $worst [get_full_name $worst_pin] $count]
    report_checks -path_delay max -to $worst_pin -format full_clock_expanded -fields {fanout cap slew}
  }
}
