# Top database loading

proc read_top {stage} {
  suppress_message STA 1212
  foreach library [split [string trim [exec cat $::env(TOP_BUILD)/synth.libs]] "\n"] {
    read_liberty $library
  }
  read_db $::env(TOP_BUILD)/$stage.odb
  read_sdc $::env(TOP_SDC)

  # Estimate clock wires on M5, which has a third of the platform's clock resistance
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5

  # Estimate signal wires on M4 across and M7 along the arms
  # Over a slice only M7 is free, and the platform's average signal RC gave
  # the 230 um hops over the west arm two and a half times M7's resistance.
  set_wire_rc -signal -layers {M4 M7}

  set_top_layers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  puts "top: read $stage.odb, [llength [[ord::get_db_block] getInsts]] instances"
}

# Route the top on M2 to M7, and only M7 crosses the slices
proc set_top_layers {} {
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# Read the constraints and free scan_en
# Every read of the SDC puts scan_en back under case analysis. Left free, the
# shift paths get hold repair too, and scan_en keeps 4 ns of the 5 ns that
# the shift constraints leave it after its input delay.
proc read_top_constraints {} {
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  set_max_delay 4000 -from [get_ports scan_en]
}

# Read a stage at the slow and fast corners
# The library list is the slow corner's, so the fast corner takes the FF twin
# of each library, the slice's view included. The stores lie inside the slice.
proc read_top_corners {stage} {
  define_corners slow fast
  suppress_message STA 1212
  suppress_message STA 1140
  foreach library [split [string trim [exec cat $::env(TOP_BUILD)/synth.libs]] "\n"] {
    read_liberty -corner slow $library
    set fast [string map {_SS_ _FF_ _ss.lib _ff.lib} $library]
    if {![file exists $fast]} {
      error "no fast twin of $library"
    }
    read_liberty -corner fast $fast
  }
  read_db $::env(TOP_BUILD)/$stage.odb
  read_top_constraints

  # Estimate the clock on M6 and M7, because the trunk's hops over the
  # slices can only take M7, and they set the insertion delay.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers {M6 M7}
  set_wire_rc -signal -layers {M4 M7}
  set_top_layers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  puts "top: read $stage.odb at the slow and fast corners, [llength [[ord::get_db_block] getInsts]] instances"
}

# Report setup and hold at each corner
proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "top: %s, %s corner, setup %s ps (total %s ps), hold %s ps (total %s ps)" $step $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
}

proc write_top {stage} {
  write_db $::env(TOP_BUILD)/$stage.odb
  puts "top: wrote $stage.odb"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "epd_slice"} continue
    if {![regexp {^u_slice_(\d+)$} [$inst getName] -> number]} {
      error "slice instance [$inst getName] has no number"
    }
    dict set slices $number $inst
  }
  if {[dict size $slices] != 8} {
    error "found [dict size $slices] slices, expected 8"
  }
  return $slices
}
