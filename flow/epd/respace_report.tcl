# Top respace stage, last session: extract the final top and report it

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] closure.tcl]
set reports $::env(TOP_BUILD)/reports
read_top_corners final
extract_top final
# The port budgets follow the built tree
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
report_corners "respace, after, extracted"
puts "top: respace, after, extracted, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"

# The rerouted nets, and the hops
set block [ord::get_db_block]
foreach name [split [string trim [exec cat $::env(TOP_BUILD)/respace_nets.txt]] "\n"] {
  if {$name eq ""} continue
  puts [format "top: respace, after, %s %.1f ps" $name [net_load_slew [$block findNet $name]]]
}
set hop_slews [lsort -real -decreasing [lmap net [find_hops] {net_load_slew $net}]]
set over 0
foreach slew $hop_slews {
  if {$slew > 320.0} {
    incr over
  }
}
puts [format "top: respace, after, hops: worst load slew %.1f ps, %d over the 320 ps limit" [lindex $hop_slews 0] $over]
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/respace_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/respace_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/respace_electrical.txt
