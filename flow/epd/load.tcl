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

  # Estimate signal wires on M2 across and M5 along the arms
  # The global router put the elbow's and the strip's long nets on M2 and M3,
  # and gave the 218 um hops over the west slices up to 730 ps of slew, where
  # placement had estimated them on M4 and M7. Repair before the tree takes
  # the more resistive layers, so that their drivers and repeaters hold the
  # slew limit once routed.
  set_wire_rc -signal -layers {M2 M5}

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

# Find the regions from the slices
# The corner block holds the port registers and the sequencer, each channel
# of the west arm the stages to the slice above it, and the strip the stages
# to the south slices below it.
proc find_regions {} {
  global regions slice_region west south notch_x strip_y corner_top
  set regions {}
  set slice_region {}
  set west {}
  set south {}
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  dict for {number inst} [find_slices] {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {$x0 <= $core_left + 3} {
      lappend west [list $number $y0 $y1 $x1]
    } else {
      lappend south [list $number $x0 $x1 $y1]
    }
  }
  set west [lsort -real -index 1 $west]
  set south [lsort -real -index 1 $south]
  set notch_x [lindex $west 0 3]
  set strip_y [expr {[lindex $south 0 3] + 6.0}]
  set corner_top [lindex $west 0 1]

  # The corner block, up to the first west slice, and left of the strip
  dict set regions corner [list 0 0 $notch_x $corner_top [expr {$notch_x / 2}] [expr {$corner_top / 2}]]
  dict set slice_region [lindex $west 0 0] corner
  for {set k 1} {$k < [llength $west]} {incr k} {
    set below [lindex $west [expr {$k - 1}] 2]
    set above [lindex $west $k 1]
    dict set regions channel$k [list 0 $below $notch_x $above [expr {$notch_x / 2}] [expr {($below + $above) / 2}]]
    dict set slice_region [lindex $west $k 0] channel$k
  }
  foreach entry $south {
    lassign $entry number x0 x1 y1
    dict set regions strip$number [list $x0 $y1 $x1 [expr {$y1 + 20}] [expr {($x0 + $x1) / 2}] $strip_y]
    dict set slice_region $number strip$number
  }
}

# Name the region of a point, or the one with the nearest tap
proc region_of {x y} {
  set nearest 1e9
  dict for {name region} $::regions {
    lassign $region x0 y0 x1 y1 tap_x tap_y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_name $name
    }
  }
  return $nearest_name
}

# The slice's clock insertion (its clock tree path), from its slow view, the
# last of the top's libraries; used by the tree, reroute and balance stages
proc read_slice_insertion {} {
  set view [open [lindex [split [string trim [exec cat $::env(TOP_BUILD)/synth.libs]] "\n"] end]]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "no max_clock_tree_path in the slice's slow view"
  }
  return $insertion
}

# The register clock pins under a net, through buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } elseif {[$iterm getSigType] ne "POWER" && [regexp {^(DFF|SDF|ASYNC)} $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}
