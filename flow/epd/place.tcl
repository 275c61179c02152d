# Top placement

source [file join [file dirname [info script]] load.tcl]
read_top pdn
set block [ord::get_db_block]

# Keep cells off the rows that the slices' grid leaves unstrapped
source [file join [file dirname [info script]] rails.tcl]
set unstrapped [unstrapped_rows]
puts "top: [llength $unstrapped] unstrapped stretches beside the slices, [cut_rows $unstrapped] rows cut"

# Buffer the ports
buffer_ports
puts "top: ports buffered"

# Global placement
global_placement -density 0.60 -timing_driven -skip_io
puts "top: global placement done"

# Pull the retiming flops and port buffers back beside their scan ports
# Placement puts them anywhere between the port and the slice, since both
# nets cost the same. They belong in the elbow, inside the south edge.
set dbu [$block getDbUnitsPerMicron]
set stage_cells {}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_(in|out)_retime_(\d+)$} [$inst getName] -> side chain]} continue
  set port [$block findBTerm "scan_${side}\[$chain\]"]
  set box [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMax] + 3 * $dbu}]
  lappend stage_cells $inst
  foreach iterm [[$port getNet] getITerms] {
    [$iterm getInst] setLocation [$box xMin] [expr {[$box yMax] + $dbu}]
    lappend stage_cells [$iterm getInst]
  }
  incr moved
}
puts "top: $moved retiming flops moved to their ports"

# Pull every other port buffer to its port
# Placed among their logic, the buffers left the ports' own driving cells a
# 100 um wire, which cost the hyper inputs about 40 ps after the tree.
set core_box [$block getCoreArea]
set pulled 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[regexp {^(scan_in|scan_out|core_clk|apb_pclk)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core_box xMin]), [$core_box xMax] - 2 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core_box yMin]), [$core_box yMax] - 2 * $dbu)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    $inst setLocation $x $y
    lappend stage_cells $inst
    incr pulled
  }
}
puts "top: $pulled port buffers moved to their ports"

# Register stages into their channels
source [file join [file dirname [info script]] stages.tcl]

# Place the logic again around the legalized stages
# The first placement pulls gates along the pipes, and they stay up the arms
# once the stages move. Hold the stages only after legalizing them, because
# stacked on their pins they keep global placement from converging, and
# start from the core centre, because from the first placement it moves nothing.
detailed_placement
foreach inst $stage_cells {
  $inst setPlacementStatus FIRM
}

# Keep the top logic out of the strip while it is placed again
# The strip above u_slice_7 carries every bus of the south arm, and placement
# filled it with the parameter gather. The blockage lasts for this placement
# only, so repeaters can still go there.
set core_left [[$block getCoreArea] xMin]
set south_left 1e9
set west_boxes {}
dict for {number inst} [find_slices] {
  set box [$inst getBBox]
  if {[$box xMin] <= $core_left + $dbu} {
    lappend west_boxes [list [$box yMin] [$box yMax]]
  } else {
    set south_left [expr {min($south_left, [$box xMin])}]
    set strip_bottom [$box yMax]
  }
}
set west_boxes [lsort -integer -index 0 $west_boxes]
set channel [expr {[lindex $west_boxes 1 0] - [lindex $west_boxes 0 1]}]
set strip_top [expr {[lindex $west_boxes 0 0] - $channel}]
puts [format "top: strip blocked from %.3f %.3f to the core edge at %.3f" [microns $south_left] [microns $strip_bottom] [microns $strip_top]]
set strip_block [odb::dbBlockage_create $block $south_left $strip_bottom [[$block getCoreArea] xMax] $strip_top]

global_placement -force_center_initial_place -density 0.60 -timing_driven -skip_io
odb::dbBlockage_destroy $strip_block
foreach inst $stage_cells {
  $inst setPlacementStatus PLACED
}
puts "top: global placement done again around [llength [lsort -unique $stage_cells]] held stage cells"

# Spares, then chains through every scan flop spares included
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] stitch.tcl]

# Legalize
# No optimize_mirroring: on the same database it flipped another handful
# of cells from one run or session to the next (runs/top-10.rst), and the
# top must build the same from the same inputs.
detailed_placement
check_placement -verbose
check_unstrapped_rows $unstrapped
puts "top: detailed placement done"

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
puts "top: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

write_top place
