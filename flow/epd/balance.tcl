# Top clock balance on the extracted routes

# The reroute stage set the delay chains on global-route estimates, which
# missed the extracted arrivals by 145 to 228 ps in runs/top-04. This stage
# extracts the routed top, lengthens each chain toward the latest point and
# repairs on the extracted wires. The changed nets get a global route among
# the others' wires. Then every wire goes and the detailed router routes the
# whole top from its guides, because a detailed route that kept the other
# wires stopped on a pin without an access point (DRT-1231).

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] closure.tcl]
read_top_corners reroute
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Extract the routed top and time it at both corners
extract_top reroute
report_corners "after the reroute, extracted"

# Count the hops over the slew limit, and keep the router off the gaps of
# the reroute stage's markers; those nets are routed again below
# No hop gets the spacing rule here: in top-06, 120 spaced hops took the
# detailed router about three hours at six threads and left 16 markers after
# seven passes, full-length M7 shorts and spacings between hops over
# u_slice_0 where the tracks of the arm's eastern half are full
# (runs/top-06-eco.rst).
set spaced [space_hops [find_hops] "" 320.0 balance]
set marker_nets [block_marker_gaps $reports/reroute_drc.rpt balance]

set signatures_before [net_signatures]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}


# The balanced points, their arrivals and chains, and the delay of one chain
# buffer, measured on the extracted chains (closure.tcl)
set slice_insertion [read_slice_insertion]
find_regions
set points [balance_points]
set stage_delay [chain_stage_delay balance]

# Lengthen the chains toward the latest point, in two rounds
# The resizer's insert_buffer keeps the extracted wires of the other nets
# and estimates the new ones from placement; an edit straight in the
# database would leave its parasitics state inconsistent for the repairs
# (EST-0104). Chains are only lengthened here.
est::set_parasitics_src placement
set target 0.0
dict for {point info} $points {
  set target [expr {max($target, [point_arrival $point])}]
}
puts [format "top: balance, balancing to %.1f ps" $target]
set chain_index 0
set added 0
foreach round {1 2} {
  dict for {point info} $points {
    set arrival [point_arrival $point]
    set count [expr {int(round(($target - $arrival) / $stage_delay))}]
    puts [format "top: balance, round %d, %-18s at %.1f ps, %d buffers added" $round $point $arrival [expr {max(0, $count)}]]
    set inst [$block findInst $point]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      incr chain_index
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $point/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkdelay_ex_$chain_index -net_name clknet_delay_ex_$chain_index
      incr added
    }
  }
}
puts "top: balance, $added delay buffers added"
dict for {point info} $points {
  puts [format "top: balance, %-18s at %.1f ps after balancing, before routing (slow, late)" $point [point_arrival $point]]
}

# Repair on the extracted wires
# Every net keeps its extracted wires; a net that the repair makes or changes
# is estimated from placement. Cells that the repair leaves alone keep their
# places: only new or resized cells are legalized below.
# Hold comes last: setup repair, run after it on a trial, undid 26 ps of it.
# Setup keeps 15 ps, and hold repair may not take it: in runs/top-05, with
# 5 ps, sign-off read the elbow's scan inputs 10 ps worse than this stage did.
repair_design -slew_margin 10 -cap_margin 10
report_corners "after slew repair"
repair_timing -setup -skip_pin_swap -setup_margin 15
report_corners "after setup repair"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 20 -setup_margin 15 -max_buffer_percent 20
report_corners "after hold repair"

# Legalize the new and resized cells only
legalize_changed $masters_before

# Route the changed nets again
set signatures_after [net_signatures]
set changed 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  incr changed
}
foreach name [concat $spaced $marker_nets] {
  unroute_net $name
}
puts "top: balance, $changed changed nets, [llength $spaced] spaced hops and [llength $marker_nets] nets of markers to route again"

# Global route the changed nets among the others' wires, holding the clock
# trunk and any changed data hop over the west slices to M6 and M7, as the
# reroute stage does
find_regions
set arm_right [expr {round(($notch_x + 10) * $dbu)}]
set hop_names {}
dict for {name pins} $signatures_after {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  set box [$net getTermBBox]
  if {[$box xMax] < $arm_right && [$box yMax] - [$box yMin] > 150 * $dbu} {
    $net setSigType CLOCK
    lappend hop_names $name
  }
}
puts "top: balance, [llength $hop_names] of them are data hops over the west slices"
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -verbose -congestion_report_file $reports/balance_congestion.rpt
foreach name $hop_names {
  [$block findNet $name] setSigType SIGNAL
}

# Every wire goes, and the detailed router routes the whole top from its
# guides
route_from_guides balance
check_top_layers balance
write_top balance

fill_and_write_final

# Report on the extracted final routes
extract_top final
report_corners "after the balance, extracted"
dict for {point info} $points {
  puts [format "top: balance, %-18s at %.1f ps after the balance (slow, late)" $point [point_arrival $point]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 > $reports/balance_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/balance_hold.txt
report_clock_skew -digits 1 > $reports/balance_skew.txt
report_check_types -max_slew -max_capacitance -violators > $reports/balance_electrical.txt
puts "top: after the balance, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
