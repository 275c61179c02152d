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

# Hold every other net as special wiring, its exact shapes as special boxes
# The router keeps only the plain spacing (18 nm) to special wiring, not the
# 20 nm corner rule of M2 and up. A held corner that finish.tcl found too
# close in an earlier attempt gets a 4 nm square cap in this session, which
# keeps the changed wires clear of it. Capping every corner near the changed
# nets instead left the router 50 violations at the spare pins.
set spots [read_corner_spots $build/corner_spots.txt]
puts "slice: [dict size $spots] held nets with corners found too close in earlier attempts"
set_corner_caps $spots {M2 M3 M4 M5 M6} 0.002

lassign [hold_wires $changed cap_corners] held boxes
puts "slice: $held nets held as special wiring, $boxes shapes, $capped corners capped"

# Route with the layers and adjustment of the slice flow
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 24 -verbose 1

# Check that every changed net with two or more pins has wires
set open 0
foreach name [dict keys $changed] {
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
puts "slice: [dict size $changed] changed nets routed, $open open, $markers router violations"

# Name the spares under each violation on a changed net
# A held wire over a spare's pin leaves the router no access to it. The next
# attempt of the ECO then takes another spare of the same kind.
if {$markers} {
  set report [split [exec cat $reports/eco_route_drc.rpt] "\n"]
  set blocked_spares {}
  foreach line $report {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [regexp -all -inline {net:(\S+)} $sources]
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} continue
    puts "slice: violation on $layer at ($x0, $y0) between [join [lmap {match name} $nets {set name}] {, }]"
    set x [expr {round(($x0 + $x1) / 2 * [$block getDbUnitsPerMicron])}]
    set y [expr {round(($y0 + $y1) / 2 * [$block getDbUnitsPerMicron])}]
    foreach {match name} $nets {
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
}
if {$open || $markers} {
  puts "slice: FAIL the changed nets did not route clean"
  exit 1
}
write_def $build/eco_routed.def
puts "slice: wrote eco_routed.def"
