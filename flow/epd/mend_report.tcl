# Top mend stage, last session: extract the mended top and report it

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] closure.tcl]
set reports $::env(TOP_BUILD)/reports
read_top_corners final
extract_top final
# The port budgets follow the built tree
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
report_corners "mend, extracted"
puts "top: mend, extracted, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"

# Report the START_LOST path through the spare gate
report_checks -path_delay max -corner slow -through [get_nets u_apb_regs_no_owned_start] -fields {capacitance slew} -digits 1 > $reports/mend_path.txt
report_checks -path_delay min -corner fast -through [get_nets u_apb_regs_no_owned_start] -digits 1 >> $reports/mend_path.txt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/mend_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/mend_hold.txt
puts "top: mend, wrote mend_path.txt, mend_setup.txt and mend_hold.txt"
