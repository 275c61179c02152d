# B0 routing of the changed nets

set build $::env(B0_BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

# Read the rewired slice from its DEF (flow/scripts/held_route.tcl says why)
source [file join [file dirname [info script]] .. scripts held_route.tcl]
read_kit_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
read_def $build/eco.def
set block [ord::get_db_block]
puts "slice: read eco.def, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

set changed [dict create]
foreach name [split [string trim [exec cat $build/changed_nets.txt]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    puts "slice: FAIL changed net $name is not in eco.def"
    exit 1
  }
  dict set changed $name 1
}

# Route the held nets of earlier markers again with the changed nets
# Each marker that an earlier attempt left on a changed net, the router's or
# finish.tcl's, is kept in corner_spots.txt with the held nets in it. A
# held net keeps only the plain spacing (18 nm) in the router, not the 20 nm
# corner rule of M2 and up, and a 4 nm cap on its corner did not keep the
# router clear either; routed again here, a signal net of a marker is a
# regular wire that the router spaces by every rule. A clock, power or
# ground net of a marker stays held, its corner capped. The list of routed
# nets, which splice.py and finish.tcl read, grows by the released nets.
set routed $changed
set spots [read_corner_spots $build/corner_spots.txt]
set released 0
set capped_spots [dict create]
foreach name [dict keys $spots] {
  if {[dict exists $changed $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "slice: FAIL held net $name of a marker is not in eco.def"
    exit 1
  }
  if {[$net getSigType] ne "SIGNAL"} {
    puts "slice: [$net getSigType] net $name of a marker stays held, its corners capped"
    dict set capped_spots $name [dict get $spots $name]
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name 1
  incr released
}
set stream [open $build/routed_nets.txt w]
puts $stream [join [dict keys $routed] "\n"]
close $stream
puts "slice: [dict size $spots] held nets in markers of earlier attempts, $released of them routed again with the [dict size $changed] changed nets"

# Hold every other net as special wiring, its exact shapes as special boxes
set_corner_caps $capped_spots {M2 M3 M4 M5 M6} 0.002
lassign [hold_wires $routed cap_corners] held boxes
puts "slice: $held nets held as special wiring, $boxes shapes, $::capped corners capped"

# Route with the layers and adjustment of the slice flow
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 24 -verbose 1

# Check that every routed net with two or more pins has wires
set open 0
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "slice: FAIL net $name has no wires"
    incr open
  }
}
set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/eco_route_drc.rpt]]
}
puts "slice: [dict size $routed] nets routed, $open open, $markers router violations"

# Name the spares under each violation on a changed net, and keep the held
# nets of each violation on a routed net for the next attempt
# A held wire over a spare's pin leaves the router no access to it. The next
# attempt of the ECO then takes another spare of the same kind, and routes
# the held nets of the violation again (corner_spots.txt, as above).
if {$markers} {
  set report [split [exec cat $reports/eco_route_drc.rpt] "\n"]
  set blocked_spares {}
  set new_spots {}
  foreach line $report {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} continue
    puts "slice: violation on $layer at ($x0, $y0) between [join $nets {, }]"
    set held_nets [lmap name $nets {expr {[dict exists $routed $name] ? [continue] : $name}}]
    if {[llength $held_nets] && [llength $held_nets] < [llength $nets]} {
      lappend new_spots [list $layer $x0 $y0 $x1 $y1 {*}$held_nets]
    }
    set x [expr {round(($x0 + $x1) / 2 * [$block getDbUnitsPerMicron])}]
    set y [expr {round(($y0 + $y1) / 2 * [$block getDbUnitsPerMicron])}]
    foreach name $nets {
      if {![dict exists $changed $name]} continue
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[string match spare_* [$inst getName]] && $x >= [$box xMin] - 100 && $x <= [$box xMax] + 100 \
            && $y >= [$box yMin] - 100 && $y <= [$box yMax] + 100} {
          lappend blocked_spares [$inst getName]
        }
      }
    }
  }
  set blocked_spares [lsort -unique $blocked_spares]
  if {[llength $blocked_spares]} {
    set stream [open $build/avoid_spares.txt a]
    puts $stream [join $blocked_spares "\n"]
    close $stream
    puts "slice: spares left out of the next attempt: [join $blocked_spares {, }]"
  }
  if {[llength $new_spots]} {
    set stream [open $build/corner_spots.txt a]
    puts $stream [join $new_spots "\n"]
    close $stream
    puts "slice: [llength $new_spots] violations with held nets kept for the next attempt"
  }
}
if {$open || $markers} {
  puts "slice: FAIL the changed nets did not route clean"
  exit 1
}
write_def $build/eco_routed.def
puts "slice: wrote eco_routed.def"
