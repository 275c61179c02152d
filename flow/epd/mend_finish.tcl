# Top mend stage, third session: the final database from the spliced DEF

set build $::env(TOP_BUILD)
set reports $build/reports

source [file join [file dirname [info script]] .. scripts held_route.tcl]
read_kit_lefs [list $::env(SLICE_VIEWS)/epd_slice.lef]
read_def $build/mended.def
set block [ord::get_db_block]
puts "top: mend, read mended.def, [llength [$block getInsts]] instances"

# Restore the dont_touch marks, the locked cells and the core area
set marked 0
set locked 0
set core_set 0
foreach line [split [string trim [exec cat $build/mend_keep.txt]] "\n"] {
  if {[regexp {^core (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x0 y0 x1 y1]} {
    $block setCoreArea [odb::new_Rect $x0 $y0 $x1 $y1]
    set core_set 1
    continue
  }
  # Names hold backslashes, which a list would read as escapes
  set kind [string range $line 0 [expr {[string first " " $line] - 1}]]
  set name [string range $line [expr {[string first " " $line] + 1}] end]
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    error "$kind $name of mend_keep.txt is not in mended.def"
  }
  if {$kind eq "locked"} {
    $object setPlacementStatus LOCKED
    incr locked
  } else {
    $object setDoNotTouch 1
    incr marked
  }
}
if {!$core_set} {
  error "mend_keep.txt gives no core area"
}
puts "top: mend, $marked cells and nets marked dont_touch and $locked cells locked again"

# Check placement, routing and antennas
check_placement -verbose
if {![design_is_routed]} {
  error "the mended top has unrouted nets"
}
set count [check_antennas -report_file $reports/mend_antennas.txt]
if {![string is integer -strict $count] || $count > 0} {
  error "antenna check gave '$count', not 0 nets"
}
puts "top: mend, placement legal, every net routed, antennas checked"

# Check the rules around the changed nets with every net regular again
# A marker next to a held corner caps that corner in the next attempt.
set changed [split [string trim [exec cat $build/mend_nets.txt]] "\n"]
lassign [check_rules_around $changed $reports/mend_drc.rpt mend "top: mend,"] ours spots
if {$ours} {
  set stream [open $build/mend_spots.txt a]
  puts $stream [join $spots "\n"]
  close $stream
  error "the changed nets break the rules, spots kept for the next attempt"
}
write_db $build/final.odb
file copy -force $build/mended.def $build/final.def
puts "top: mend, wrote final.odb and final.def"
