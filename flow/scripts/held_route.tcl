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
