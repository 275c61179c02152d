# Top global routing

source [file join [file dirname [info script]] load.tcl]
read_top_corners cts
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Set the routing layers before the detailed router first reads the design
# The detailed router keeps the layer range that it finds at its first
# pin_access, whatever is set later (runs/top-05-balance.rst).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
puts "top: global route done, no overflow"
estimate_parasitics -global_routing
report_corners "after global route"
puts "top: at global route, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"

# Repair slew, setup and hold on the global routes, then route the changed nets again
# Slew and capacitance keep a 10% margin, as in the slice, because the
# extracted routes came out worse than these estimates.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin 10

# Repair hold on placement parasitics
# On the global routes, hold repair stopped at its first move on an input
# port's path for over 30 minutes, twice. The hold paths left are the input
# ports' short ones, which placement estimates as well.
global_route -start_incremental
estimate_parasitics -placement
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 20 -setup_margin 15 -max_buffer_percent 40
report_corners "after hold repair on placement parasitics"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair on the global routes"
puts "top: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/global_route_electrical.txt

# Hand the repaired, globally routed top to the reroute stage
# The reroute stage routes the whole top again, with the trunk and the long
# hops held to M6 and M7, so a detailed route here was spent (50 minutes in
# runs/top-04) and is left out.
global_connect
write_top route
