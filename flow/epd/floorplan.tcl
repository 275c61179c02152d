# Top floorplan

source [file join [file dirname [info script]] load.tcl]
read_top synth
set block [ord::get_db_block]
set slices [find_slices]

# Measure a slice
set slice_master [[dict get $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
puts [format "top: slice %.3f x %.3f um" $slice_width $slice_height]

# Snap to the placement grid
# Slice corners sit on both the site grid (0.054 um) and the M5 track pitch
# (0.048 um), so the pins on their port edge stay on the top's M5 tracks in
# either orientation. Heights follow the 0.27 um rows.
set row_height 0.27
set column_step 0.432
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set arm_width [snap_up $slice_width $column_step]
set slice_rows [snap_up $slice_height $row_height]

# Size the L
# The west arm stacks four slices, each above a 12 um channel that holds
# its register stages. The south arm puts four slices side by side under a
# 12 um strip, and the elbow at the outer corner holds the top logic.
set margin 2.16
set channel 11.88
set west_pitch [expr {$channel + $slice_rows}]
set elbow_top [expr {$margin + $slice_rows + $channel}]
set notch_x [expr {$margin + $arm_width}]
set core_top [expr {$elbow_top + 4 * $west_pitch}]

# Abut the south slices
# A gap between two south slices only drew repeaters to mid height, and
# their routes then crossed a slice east to west, where no layer runs that
# way. The gap west of u_slice_7 stays as part of the elbow.
set elbow_gap 11.664
set south_pitch $arm_width
set core_right [expr {$notch_x + $elbow_gap + 4 * $south_pitch}]
set die_top [expr {$core_top + $margin}]
set die_right [expr {$core_right + $margin}]

# Draw the die and the core as L polygons
# The notch to the northeast lies outside the die, so rows, straps and routes
# stay out of it without blockages.
set die [list 0 0 $die_right 0 $die_right [expr {$elbow_top + $margin}] \
  [expr {$notch_x + $margin}] [expr {$elbow_top + $margin}] [expr {$notch_x + $margin}] $die_top 0 $die_top]
set core [list $margin $margin $core_right $margin $core_right $elbow_top \
  $notch_x $elbow_top $notch_x $core_top $margin $core_top]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_top_layers

proc polygon_area {points} {
  set area 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set area [expr {$area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
      - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
  }
  return [expr {abs($area) / 2.0}]
}
puts [format "top: die %.3f x %.3f um bounding box, L of %.0f um2, core %.0f um2" \
  $die_right $die_top [polygon_area $die] [polygon_area $core]]
puts [format "top: west arm %.3f um wide, south arm %.3f um tall, notch corner at %.3f %.3f" \
  [expr {$notch_x + $margin}] [expr {$elbow_top + $margin}] [expr {$notch_x + $margin}] [expr {$elbow_top + $margin}]]

proc place_slice {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "top: %s at %.3f %.3f %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] $orientation]
}

# Stack the west arm from the elbow outward
# R0 turns each port edge south, onto the channel below the slice.
set index 0
foreach number {0 2 4 6} {
  set y [expr {$elbow_top + $channel + $index * $west_pitch}]
  place_slice [dict get $slices $number] $margin $y R0
  incr index
}

# Line up the south arm from the elbow outward
# MX turns each port edge north, onto the strip under the notch.
set index 0
foreach number {7 5 3 1} {
  set x [expr {$notch_x + $elbow_gap + $index * $south_pitch}]
  place_slice [dict get $slices $number] $x $margin MX
  incr index
}

# Close the margins beside the slices below M7
# The bands between a slice and the die edge are two or three microns wide.
# Left open, global routing ran the arms' buses up them on M3 and M5 and
# overflowed, with M7 over the slices almost unused.
set dbu [$block getDbUnitsPerMicron]
set bands {}
dict for {number inst} $slices {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {$x0 <= $margin + 1.0} {
    lappend bands [list 0 $y0 $x0 $y1]
  }
  if {$number in {0 2 4 6}} {
    lappend bands [list $x1 $y0 [expr {$notch_x + $margin}] $y1]
  }
  if {$y0 <= $margin + 1.0} {
    lappend bands [list $x0 0 $x1 $y0]
  }
  if {$y1 >= $core_top - 1.0} {
    lappend bands [list $x0 $y1 $x1 $die_top]
  }
  if {$x1 >= $core_right - 1.0} {
    lappend bands [list $x1 $y0 $die_right $y1]
  }
}
foreach band $bands {
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      {*}[lmap value $band {expr {round($value * $dbu)}}]
  }
}
puts "top: [llength $bands] margin bands closed on M1 to M6"

# Register stages
source [file join [file dirname [info script]] split_arms.tcl]

# Cut the rows around the slices and insert taps
# A 1.08 um halo keeps the channels at 36 rows. The 25 um tap pitch keeps
# every cell within 30 um of a tap, and endcaps are taps too.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  }
}
puts "top: $taps taps and endcaps, [llength [$block getRows]] rows"

# Pins
source [file join [file dirname [info script]] pins.tcl]

write_top floorplan
