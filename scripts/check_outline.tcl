# Outline and channel check

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "epd_slice"}]
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/$level"}]
set stage [expr {$level eq "epd_slice" ? "floorplan" : "final"}]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$stage.odb"}]
set failures 0

# Take the L from the specification (Floorplan, L outline)
set spec_width 564.6
set spec_height 1139.7
set spec_area 234200.0
set channel_limit 12.0

proc fail {message} {
  puts "check_outline: FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "check_outline: ok: $message"
}

proc finish {} {
  if {$::failures} {
    puts "check_outline: FAIL ($::failures)"
    exit 1
  }
  puts "check_outline: PASS"
  exit 0
}

proc physical_only {master} {
  return [expr {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]] ||
    [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Open the database
if {$level ni {epd_slice epd}} {
  fail "CHECK_LEVEL is $level, not epd_slice or epd"
  finish
}
if {![file exists $db_file]} {
  fail "missing $db_file"
  finish
}
set db [odb::dbDatabase_create]
odb::read_db $db $db_file
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "check_outline: read $db_file, [llength [$block getInsts]] instances"
if {[$block getName] ne $level} {
  fail "$db_file holds [$block getName], not $level"
  finish
}

# Read the die corners without the closing point
set die_points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set i 0} {$i < [$die_points size]} {incr i} {
  set point [$die_points get $i]
  set vertex [list [$point getX] [$point getY]]
  if {$vertex ne [lindex $die 0]} {
    lappend die $vertex
  }
}
set count [llength $die]
set twice_area 0
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $die $i] x0 y0
  lassign [lindex $die [expr {($i + 1) % $count}]] x1 y1
  set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
}
set die_area [expr {abs($twice_area) / 2.0 / $dbu / $dbu}]
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_microns [$block getCoreArea]] left bottom right top

if {$level eq "epd_slice"} {

  # Check the slice is rectangular
  if {$count != 4} {
    fail "slice die has $count corners, not 4"
  } else {
    pass [format "slice die %.3f x %.3f um" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
  }
  set row_left 1e9
  set row_right -1e9
  set row_bottom 1e9
  set row_top -1e9
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] x0 y0 x1 y1
    set row_left [expr {min($row_left, $x0)}]
    set row_right [expr {max($row_right, $x1)}]
    set row_bottom [expr {min($row_bottom, $y0)}]
    set row_top [expr {max($row_top, $y1)}]
  }
  set core_area [expr {($right - $left) * ($top - $bottom)}]
  puts [format "check_outline: slice core (%.3f, %.3f) to (%.3f, %.3f), %.3f x %.3f um, %.0f um2" \
    $left $bottom $right $top [expr {$right - $left}] [expr {$top - $bottom}] $core_area]
  if {abs($row_left - $left) > 0.01 || abs($row_right - $right) > 0.01 ||
      abs($row_bottom - $bottom) > 0.01 || abs($row_top - $top) > 0.01} {
    fail [format "rows span (%.3f, %.3f) to (%.3f, %.3f), not the core rectangle" $row_left $row_bottom $row_right $row_top]
  } else {
    pass "slice core is a rectangle filled by its rows"
  }

  # Measure cells and macros over the core, as the floorplan sizes it
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set message [format "utilization %.1f%% (%.0f um2 of cells and %.0f um2 of macros)" $utilization $cell_area $macro_area]
  if {abs($utilization - 53.0) > 1.0} {
    fail "$message, not 53% within 1 point"
  } else {
    pass $message
  }
  finish
}

# Check for six corners with the notch at the northeast
set corners [lmap vertex $die {list [microns [lindex $vertex 0]] [microns [lindex $vertex 1]]}]
proc has_corner {corners x y} {
  foreach corner $corners {
    if {abs([lindex $corner 0] - $x) < 0.001 && abs([lindex $corner 1] - $y) < 0.001} {
      return 1
    }
  }
  return 0
}
set inner {}
foreach corner $corners {
  lassign $corner x y
  if {abs($x - $die_left) > 0.001 && abs($x - $die_right) > 0.001 && abs($y - $die_bottom) > 0.001 && abs($y - $die_top) > 0.001} {
    lappend inner $corner
  }
}
if {$count != 6 || ![has_corner $corners $die_left $die_bottom] || ![has_corner $corners $die_right $die_bottom] ||
    ![has_corner $corners $die_left $die_top] || [has_corner $corners $die_right $die_top] || [llength $inner] != 1} {
  fail "die outline {$corners} is not an L with its notch at the northeast"
  finish
}
lassign [lindex $inner 0] notch_x notch_y
pass [format "die is an L of six corners, concave corner at (%.3f, %.3f)" $notch_x $notch_y]
puts [format "check_outline: L %.3f x %.3f um over its bounding box, west arm %.3f um wide, south arm %.3f um tall, %.0f um2" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] [expr {$notch_x - $die_left}] [expr {$notch_y - $die_bottom}] $die_area]

# Compare with the specification within 1%
foreach {quantity measured expected unit} [list \
    width [expr {$die_right - $die_left}] $spec_width um \
    height [expr {$die_top - $die_bottom}] $spec_height um \
    area $die_area $spec_area um2] {
  set deviation [expr {100.0 * ($measured - $expected) / $expected}]
  set message [format "L %s %.1f %s against %.1f %s in the specification (%+.2f%%)" $quantity $measured $unit $expected $unit $deviation]
  if {abs($deviation) > 1.0} {
    fail "$message, more than 1% off"
  } else {
    pass $message
  }
}

# Derive the core L and its elbow
# The core is the die inset by the margins, so its concave corner moves by the
# east and north margins. The elbow is the core below and west of that corner.
set core_notch_x [expr {$notch_x - ($die_right - $right)}]
set core_notch_y [expr {$notch_y - ($die_top - $top)}]
set elbow [list $left $bottom $core_notch_x $core_notch_y]
set core_edges [list \
  [list x $left $bottom $top "the core's west edge"] \
  [list x $right $bottom $core_notch_y "the core's east edge"] \
  [list x $core_notch_x $core_notch_y $top "the notch's west edge"] \
  [list y $bottom $left $right "the core's south edge"] \
  [list y $core_notch_y $core_notch_x $right "the notch's south edge"] \
  [list y $top $left $core_notch_x "the core's north edge"]]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "epd_slice"} {
    dict set slices [$inst getName] [box_microns [$inst getBBox]]
  }
}
if {[dict size $slices] != 8} {
  fail "[dict size $slices] epd_slice instances, expected 8"
  finish
}

# Measure the gap from a point on a slice side to what it faces
# Obstacles are the other slices, the elbow and the edges of the core.
proc facing {x y direction self} {
  set best 1e9
  set name "nothing"
  set obstacles [dict remove $::slices $self]
  dict set obstacles "the elbow" $::elbow
  dict for {other box} $obstacles {
    lassign $box x0 y0 x1 y1
    switch $direction {
      west  { set hit [expr {$y > $y0 && $y < $y1 && $x1 <= $x + 1e-6 ? $x - $x1 : 1e9}] }
      east  { set hit [expr {$y > $y0 && $y < $y1 && $x0 >= $x - 1e-6 ? $x0 - $x : 1e9}] }
      south { set hit [expr {$x > $x0 && $x < $x1 && $y1 <= $y + 1e-6 ? $y - $y1 : 1e9}] }
      north { set hit [expr {$x > $x0 && $x < $x1 && $y0 >= $y - 1e-6 ? $y0 - $y : 1e9}] }
    }
    if {$hit < $best} {
      set best $hit
      set name $other
    }
  }
  foreach edge $::core_edges {
    lassign $edge axis position from to edge_name
    set hit 1e9
    if {$axis eq "x" && $y > $from && $y < $to} {
      if {$direction eq "west" && $position <= $x + 1e-6} { set hit [expr {$x - $position}] }
      if {$direction eq "east" && $position >= $x - 1e-6} { set hit [expr {$position - $x}] }
    }
    if {$axis eq "y" && $x > $from && $x < $to} {
      if {$direction eq "south" && $position <= $y + 1e-6} { set hit [expr {$y - $position}] }
      if {$direction eq "north" && $position >= $y - 1e-6} { set hit [expr {$position - $y}] }
    }
    if {$hit < $best} {
      set best $hit
      set name $edge_name
    }
  }
  return [list $best $name]
}

# Sample each slice side every micron and keep its widest gap
set channels {}
dict for {slice box} $slices {
  lassign $box x0 y0 x1 y1
  foreach {direction fixed from to} [list west $x0 $y0 $y1 east $x1 $y0 $y1 south $y0 $x0 $x1 north $y1 $x0 $x1] {
    set steps [expr {int(ceil($to - $from))}]
    set widest -1.0
    set widest_name ""
    for {set i 0} {$i <= $steps} {incr i} {
      set along [expr {$from + 0.05 + ($to - $from - 0.1) * $i / $steps}]
      if {$direction in {west east}} {
        lassign [facing $fixed $along $direction $slice] gap name
      } else {
        lassign [facing $along $fixed $direction $slice] gap name
      }
      if {$gap > $widest} {
        set widest $gap
        set widest_name $name
      }
    }
    set key [lsort [list $slice $widest_name]]
    if {![dict exists $channels $key]} {
      dict set channels $key [list $widest "$slice and $widest_name"]
    }
  }
}

set wide 0
dict for {key value} $channels {
  lassign $value width label
  if {$width > $channel_limit + 1e-6} {
    fail [format "channel between %s is %.3f um wide, more than %.0f um" $label $width $channel_limit]
    incr wide
  } else {
    puts [format "check_outline: channel between %s: %.3f um" $label $width]
  }
}
if {!$wide} {
  pass [format "all %d channels at most %.0f um wide" [dict size $channels] $channel_limit]
}

finish
