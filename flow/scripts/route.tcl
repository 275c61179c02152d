# Slice routing

source [file join [file dirname [info script]] corners.tcl]
read_slice_corners cts
set reports $::env(SLICE_BUILD)/reports
file mkdir $reports
set ::clock_tree_built 1
read_slice_constraints
set_propagated_clock [all_clocks]

# Global route
# The platform's 0.25 adjustment on every layer, as in its own flow. The
# signal layers stop at M6, because M7 and up belong to the top.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
puts "slice: global route done, no overflow"

# Report timing on the global routes
estimate_parasitics -global_routing
report_corners "after global route"

# Repair slew, setup and hold on the global routes, then route the changed nets again
# Slew and capacitance keep a 10% margin, because the extracted routes came
# out worse than these estimates. Without it, the ten loads of a QN in
# u_output missed the 320 ps slew limit at SS by 14 ps.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin 10
# Hold keeps 20 ps, because the last run's 10 ps came out at +4.1 ps in
# sign-off, and the slice's hold reads a few ps worse again in flat timing.
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair on the global routes"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/global_route_hold.txt

# Detailed route
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
puts "slice: detailed route done"

# Check antennas and opens
check_antennas -report_file $reports/route_antennas.txt
puts "slice: antennas checked"
if {![design_is_routed]} {
  error "the slice has unrouted nets"
}
write_slice route

# Fill every row
# Each threshold voltage needs fillers of its own flavour. Only fillers are
# used, because decaps placed after routing can break spacing to the routed M1.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
puts "slice: rows filled"
write_slice final
write_def $::env(SLICE_BUILD)/final.def
puts "slice: wrote final.def"

# Report timing on the extracted routes
# Extraction comes after the writes, because it drops the router's patches.
# The timer takes the result only from a SPEF, read once for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SLICE_BUILD)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLICE_BUILD)/final.spef
}
report_corners "after detailed route"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/route_hold.txt
report_clock_skew -digits 1 > $reports/route_skew.txt
report_check_types -max_slew -max_capacitance -violators > $reports/route_electrical.txt
