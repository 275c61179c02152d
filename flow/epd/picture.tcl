# Top layout boxes for the picture

source [file join [file dirname [info script]] load.tcl]
set stage $::env(PICTURE_STAGE)
read_db $::env(TOP_BUILD)/$stage.odb
set block [ord::get_db_block]
set out [open $::env(TOP_BUILD)/$stage.boxes w]

proc write_box {out kind box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Outline as a polygon
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [format "%.3f %.3f" [microns [$point x]] [microns [$point y]]]
}
puts $out "die [join $outline { }]"

# Cells by role
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind slice
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match scan_*_retime_* $name] || [string match scan_*_stage_* $name]} {
    set kind retime
  } elseif {[string match *broadcast_pipe* $name]} {
    set kind broadcast
  } elseif {[string match *return_pipe* $name] || [string match *read_pipe* $name]} {
    set kind return
  } else {
    set kind logic
  }
  write_box $out $kind [$inst getBBox]
}

# Signal ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    write_box $out port [$bpin getBBox]
  }
}
# Wires of the nets listed in PICTURE_NETS, drawn over the cells
if {[info exists ::env(PICTURE_NETS)]} {
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set iterator [odb::new_dbWirePathItr]
  foreach name [split [string trim [exec cat $::env(PICTURE_NETS)]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "net $name has no wires in $stage.odb"
    }
    odb::dbWirePathItr_begin $iterator [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
        write_box $out changed [odb::dbWirePathShape_shape_get $path_shape]
      }
    }
  }
}
close $out
puts "top: wrote $stage.boxes"
