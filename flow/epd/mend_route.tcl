# Top mend stage, second session: route the changed nets among held wires

set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

source [file join [file dirname [info script]] .. scripts held_route.tcl]
read_kit_lefs [list $::env(SLICE_VIEWS)/epd_slice.lef]
read_def $build/mend.def
set block [ord::get_db_block]
puts "top: mend, read mend.def, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

set changed [dict create]
foreach name [split [string trim [exec cat $build/mend_nets.txt]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in mend.def"
  }
  dict set changed $name 1
}

# Hold every other net as special wiring, shape for shape
# A held corner that mend_finish.tcl found too close in an earlier attempt
# gets a 4 nm square cap (flow/scripts/held_route.tcl).
set spots [read_corner_spots $build/mend_spots.txt]
set_corner_caps $spots {M2 M3 M4 M5 M6 M7} 0.002
lassign [hold_wires $changed cap_corners] held boxes
puts "top: mend, $held nets held as special wiring, $boxes shapes, [dict size $spots] held nets with corners found too close, $::capped corners capped"

# Route with the top's layers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $reports/mend_route_drc.rpt -droute_end_iter 24 -verbose 1

# Check that every changed net with two or more pins has wires
set open 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "top: mend, net $name has no wires"
    incr open
  }
}
set markers 0
if {[file exists $reports/mend_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/mend_route_drc.rpt]]
}
puts "top: mend, [dict size $changed] nets routed, $open open, $markers router markers"
if {$open || $markers} {
  error "the changed nets did not route clean"
}
write_def $build/mend_routed.def
puts "top: mend, wrote mend_routed.def"
