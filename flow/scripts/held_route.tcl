# Routing a few nets among held wires: the B0 slice ECO (flow/b0) and the
# top's respace stage (flow/epd/respace*.tcl)
#
# The detailed router rips up and reroutes the neighbours of the nets it
# works on, even FIXED or dont_touch ones, and nets made special on a
# database read from the .odb have crashed it. A session therefore builds a
# fresh database from DEF, turns every other net's wires into special wiring
# with the same shapes, routes the changed nets alone, and a later session
# checks the rules around them with every net regular again.

# Read the technology, the cells of every threshold flavour, and more LEFs
proc read_kit_lefs {extra} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $extra {
    read_lef $lef
  }
}

# Corners found too close in earlier attempts
# The router keeps only the plain spacing to special wiring, not the corner
# rules of M2 and up. check_rules_around returns, for each marker on a
# changed net, its layer, its box in microns and the held nets in it; an
# attempt that fails appends them to a file, one marker a line. The next
# attempt reads them here and gives each held corner inside a marker a cap
# (cap_corners), which keeps the changed wires clear of it.
proc read_corner_spots {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spots [dict create]
  if {[file exists $file]} {
    foreach line [split [string trim [exec cat $file]] "\n"] {
      if {$line eq ""} continue
      set nets [lassign $line layer x0 y0 x1 y1]
      if {![llength $nets] || ![string is double -strict $y1]} {
        error "corner spot line '$line' is not a layer, a box and held nets"
      }
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      foreach name $nets {
        dict lappend spots $name [list $layer {*}$box]
      }
    }
  }
  return $spots
}

# Set up cap_corners: the spots read by read_corner_spots, the layers whose
# corners get caps, and the cap's half side in microns
proc set_corner_caps {spots layers half_side} {
  set ::corner_spots $spots
  set ::capped_layers $layers
  set ::cap [expr {round($half_side * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set ::capped 0
}

# A hold_wires callback: cap the corners of a held box that touch a marker of
# its net, with a square of the cap's half side around each corner
proc cap_corners {special net layer x0 y0 x1 y1} {
  if {[$layer getName] ni $::capped_layers || ![dict exists $::corner_spots [$net getName]]} return
  foreach spot [dict get $::corner_spots [$net getName]] {
    lassign $spot name sx0 sy0 sx1 sy1
    if {$name ne [$layer getName]} continue
    foreach x [list $x0 $x1] {
      foreach y [list $y0 $y1] {
        if {$x >= $sx0 - 1 && $x <= $sx1 + 1 && $y >= $sy0 - 1 && $y <= $sy1 + 1} {
          odb::dbSBox_create $special $layer [expr {$x - $::cap}] [expr {$y - $::cap}] \
            [expr {$x + $::cap}] [expr {$y + $::cap}] NONE
          incr ::capped
        }
      }
    }
  }
}

# Hold every net that is not in the dict changed as special wiring, segments
# and vias alike; each held box on a routing layer goes to the callback, if
# one is named, with the special wire, the net, the layer and the box.
# Returns the counts of held nets and shapes.
proc hold_wires {changed {callback ""}} {
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set iterator [odb::new_dbWirePathItr]
  set held 0
  set boxes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      odb::dbWirePathItr_begin $iterator $wire
      while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
            if {$callback ne ""} {
              foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "ROUTING"} {
                  {*}$callback $special $net [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
                }
              }
            }
          } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            if {$callback ne ""} {
              {*}$callback $special $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
          }
          incr boxes
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  return [list $held $boxes]
}

# Check the rules in the box of the changed nets' wires, a micron around,
# with every net regular. Markers that touch a changed net are printed and
# counted; the others lie between held nets, which the base's own check
# judged. Returns the count of the first kind and, for each, its layer, box
# and the held nets in it.
proc check_rules_around {changed report marker_name prefix} {
  set block [ord::get_db_block]
  set box {}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set iterator [odb::new_dbWirePathItr]
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {$box eq ""} {
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
          [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
      }
    }
  }
  if {$box eq ""} {
    error "no changed net has wires"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set box [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
  if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
  }
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set step [expr {2 * $dbu}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  drt::check_drc -box $box -output_file $report -marker_name $marker_name

  set ours 0
  set others 0
  set spots {}
  set sources {}
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {srcs:(.*)} $line -> text]} {
      set sources [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer]} continue
    if {[llength [lmap name $sources {expr {$name in $changed ? $name : [continue]}}]]} {
      incr ours
      set held [lmap name $sources {expr {$name in $changed ? [continue] : $name}}]
      lappend spots [list $layer $bx0 $by0 $bx1 $by1 {*}$held]
      puts "$prefix marker on $layer at ($bx0, $by0) between [join $sources {, }]"
    } else {
      incr others
    }
  }
  puts [format "%s %d rule markers on changed nets, %d between held nets, in (%.1f, %.1f) to (%.1f, %.1f)" \
    $prefix $ours $others {*}[lmap value $box {expr {$value / double($dbu)}}]]
  return [list $ours $spots]
}
