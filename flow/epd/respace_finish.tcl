# Top respace stage, third session: the final database from the spliced DEF
#
# Checks placement, routing and antennas, and the rules around the rerouted
# nets with every net regular again: the router keeps the plain spacing to
# special wiring but not every corner rule (flow/b0/route.tcl).

set build $::env(TOP_BUILD)
set reports $build/reports

source [file join [file dirname [info script]] .. scripts held_route.tcl]
read_kit_lefs [list $::env(SLICE_VIEWS)/epd_slice.lef]
read_def $build/respaced.def
set block [ord::get_db_block]
puts "top: respace, read respaced.def, [llength [$block getInsts]] instances"

# The dont_touch marks, the locked cells and the core area that DEF leaves
# out
set marked 0
set locked 0
set core_set 0
foreach line [split [string trim [exec cat $build/respace_keep.txt]] "\n"] {
  if {$line eq ""} continue
  if {[regexp {^core (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x0 y0 x1 y1]} {
    $block setCoreArea [odb::new_Rect $x0 $y0 $x1 $y1]
    set core_set 1
    continue
  }
  # Names hold backslashes, which a list would read as escapes
  set kind [string range $line 0 [expr {[string first " " $line] - 1}]]
  set name [string range $line [expr {[string first " " $line] + 1}] end]
  if {$kind eq "locked"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "locked cell $name is not in respaced.def"
    }
    $inst setPlacementStatus LOCKED
    incr locked
    continue
  }
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "dont_touch $kind $name is not in respaced.def"
  }
  $object setDoNotTouch 1
  incr marked
}
if {!$core_set} {
  error "respace_keep.txt gives no core area"
}
set core [$block getCoreArea]
puts "top: respace, $marked cells and nets marked dont_touch and $locked cells locked again, core area ([$core xMin], [$core yMin]) to ([$core xMax], [$core yMax]) as in filled.odb"

check_placement -verbose
if {![design_is_routed]} {
  error "the respaced top has unrouted nets"
}
set count [check_antennas -report_file $reports/respace_antennas.txt]
if {![string is integer -strict $count] || $count > 0} {
  error "antenna check gave '$count', not 0 nets"
}
puts "top: respace, placement legal, every net routed, antennas checked"

# The rules around the rerouted nets
set picked [split [string trim [exec cat $build/respace_nets.txt]] "\n"]
foreach name $picked {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "rerouted net $name has no wires"
  }
}
lassign [check_rules_around $picked $reports/respace_drc.rpt respace "top: respace,"] ours spots
if {$ours} {
  # A marker between rerouted nets alone has no held corner to cap
  foreach spot $spots {
    if {[llength $spot] < 6} {
      error "a marker on [lindex $spot 0] lies between rerouted nets only, no held corner to cap"
    }
  }
  # respace.sh routes again with these corners capped
  set stream [open $build/respace_spots.txt a]
  puts $stream [join $spots "\n"]
  close $stream
  error "the rerouted nets break the rules, spots kept for the next attempt"
}
write_db $build/final.odb
file copy -force $build/respaced.def $build/final.def
puts "top: respace, wrote final.odb and final.def"
