# B0 slice database from the spliced DEF

set build $::env(B0_BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

source [file join [file dirname [info script]] .. scripts held_route.tcl]
read_kit_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
read_def $build/b0.def
set block [ord::get_db_block]
puts "slice: read b0.def, [llength [$block getInsts]] instances"

# Check placement, routing and antennas
# The rows keep A0's fill, because no cell moved.
check_placement -verbose
if {![design_is_routed]} {
  puts "slice: FAIL the B0 slice has unrouted nets"
  exit 1
}
set count [check_antennas -report_file $reports/eco_antennas.txt]
if {![string is integer -strict $count] || $count > 0} {
  puts "slice: FAIL antenna check gave '$count', not 0 nets"
  exit 1
}
puts "slice: placement legal, every net routed, antennas checked"
write_db $build/unchecked.odb

# Check the rules around the routed nets with every net regular again
# The router keeps spacing to special wiring but not every corner rule, so a
# marker here names a held net that the next attempt routes again
# (route.tcl). Markers between held nets are counted only: the A0 sign-off
# judged them.
set changed [split [string trim [exec cat $build/routed_nets.txt]] "\n"]
lassign [check_rules_around $changed $reports/eco_drc.rpt b0 slice:] ours spots
if {$ours} {
  set stream [open $build/corner_spots.txt a]
  puts $stream [join $spots "\n"]
  close $stream
  puts "slice: FAIL the changed nets break the rules, spots kept for the next attempt"
  exit 1
}

# Keep the database and the DEF for the stream
file rename -force $build/unchecked.odb $build/final.odb
file copy -force $build/b0.def $build/final.def
puts "slice: wrote final.odb and final.def"
