# Top timing repair

source [file join [file dirname [info script]] load.tcl]
read_top place
set block [ord::get_db_block]
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_enable.tcl]

# Repair slew, capacitance and long wires
# The arms carry nets up to a millimetre long, so repeaters come first. The
# resizer leaves a constant net alone, so scan_en drops its case analysis
# here to get a buffer tree to its 5,000 flops.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "top: design repaired"

# Repair setup
repair_timing -setup -repair_tns 100
puts "top: setup repaired"

# Legalize
# No optimize_mirroring: on the same database it flipped another handful
# of cells from one run or session to the next (runs/top-10.rst), and the
# top must build the same from the same inputs.
detailed_placement
check_placement -verbose
puts "top: detailed placement done"

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "top: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "top: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"

write_top repair

# Estimate congestion
# Global routing here only measures, and repair.odb is written before it. The
# clock and scan_en wait for their trees, and as flat nets of 5,000 pins
# they would hold the router for many minutes, so they are left out.
source $::env(PLATFORM_DIR)/fastroute.tcl

# Route within M2 to M7, as every later stage does
# When the top routing layer lies just above a macro's highest obstruction,
# the global router blocks it over the whole macro too. The slice abstract
# ends its obstructions at M5 (slice_views.tcl), so M7 keeps its tracks over
# the slices with M7 as the top layer, and no range reaches M8.
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt
puts "top: global route done, congestion in reports/congestion.rpt"

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(TOP_BUILD)/reports/global_route_paths.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 \
  > $::env(TOP_BUILD)/reports/global_route_slew.rpt
puts "top: at global route, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "top: at global route, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
