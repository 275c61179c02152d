# Top respace stage, second session: route the picked nets among held wires
#
# As in the B0 slice ECO (flow/scripts/held_route.tcl): every other net is
# held as special wiring. A routed top read from the .odb and routed again
# in place began with 342,642 markers at a tenth of its first pass (release
# 1.0), and the ECO stage's route from guides moves every net.

set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

source [file join [file dirname [info script]] .. scripts held_route.tcl]
read_kit_lefs [list $::env(SLICE_VIEWS)/epd_slice.lef]
read_def $build/respace.def
set block [ord::get_db_block]
puts "top: respace, read respace.def, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

set picked [dict create]
foreach name [split [string trim [exec cat $build/respace_nets.txt]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picked net $name is not in respace.def"
  }
  dict set picked $name 1
}

# From the second attempt on, the held nets of the earlier attempts' markers
# are routed again with the picked ones, since a cap at a corner did not
# keep the router clear of every line-end rule; they join the list of
# rerouted nets, which the splice and the final check read
set attempt [expr {[info exists ::env(RESPACE_ATTEMPT)] ? $::env(RESPACE_ATTEMPT) : 1}]
if {$attempt >= 2} {
  set released 0
  set stream [open $build/respace_nets.txt a]
  foreach name [dict keys [read_corner_spots $build/respace_spots.txt]] {
    if {[dict exists $picked $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "held net $name of a marker is not in respace.def"
    }
    if {[$net getSigType] ne "SIGNAL"} {
      puts "top: respace, [$net getSigType] net $name of a marker stays held"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set picked $name 1
    puts $stream $name
    incr released
  }
  close $stream
  puts "top: respace, attempt $attempt, $released held nets of earlier markers routed again with the picked nets"
}

# Hold every other net as special wiring, shape for shape
# A held corner that respace_finish.tcl found too close in an earlier
# attempt gets a 4 nm square cap (flow/scripts/held_route.tcl)
set spots [read_corner_spots $build/respace_spots.txt]
set_corner_caps $spots {M2 M3 M4 M5 M6 M7} 0.002
lassign [hold_wires $picked cap_corners] held boxes
puts "top: respace, $held nets held as special wiring, $boxes shapes, [dict size $spots] held nets with corners found too close in earlier attempts, $::capped corners capped"

# Route with the top's layers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $reports/respace_route_drc.rpt -droute_end_iter 24 -verbose 1

# Every picked net has wires, and the router left no marker
set open 0
foreach name [dict keys $picked] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "top: respace, net $name has no wires"
    incr open
  }
}
set markers 0
if {[file exists $reports/respace_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/respace_route_drc.rpt]]
}
puts "top: respace, [dict size $picked] nets routed, $open open, $markers router markers"
if {$open || $markers} {
  error "the picked nets did not route clean"
}
write_def $build/respace_routed.def
puts "top: respace, wrote respace_routed.def"
