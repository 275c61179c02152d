# Top ECO on the routed, balanced top

# The balance stage's full route leaves what only the final routes show
# (runs/release-1.0.rst): far-end slew on data hops over the west slices,
# whose wire capacitance rests on their neighbours on M7; hold on the
# extracted routes; and markers that the detailed router could not clear.
# This stage extracts the balanced top, gives each hop still over the slew
# target a double-spacing rule on M6 and M7, repairs slew, setup and hold on
# the extracted wires (hold with delay cells), and keeps the router off each
# marker's gap. If anything changed, the top gets a global route and the
# detailed router routes it again from its guides, as in the balance
# stage: a detailed route that kept the other wires stopped on a pin without
# an access point (DRT-1231) there, and here it began with 424,178 markers at
# a fifth of its first pass on release 1.0's balanced top (runs/top-06-eco.rst).

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] closure.tcl]
read_top_corners balance
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports
set ::clock_tree_built 1
file delete -force $reports/eco_drc.rpt
read_top_constraints
set_propagated_clock [all_clocks]

# The slew limit of the constraints
set slew_limit 320.0

# Count the electrical misses and write the figures of one step
proc report_step {step} {
  report_corners "eco, $step"
  puts "top: eco, $step, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
}

extract_top eco_before
read_top_constraints
set_propagated_clock [all_clocks]
report_step "before, extracted"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt

set signatures_before [net_signatures]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The hops, and those that an earlier stage spaced
set hops [find_hops]
set spaced_before {}
foreach net $hops {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend spaced_before [$net getName]
  }
}
# Space the hops over 300 ps on M7
# A hop's far-end slew rests on its wire's resistance and capacitance, and
# the capacitance is mostly coupling to the hops beside it: on the reroute
# stage's routes of top-07 the worst hop (net2458, 457 ps) had 57.2 of its
# 64.7 fF in coupling, the median hop 27.2 of 38.7 fF. Double spacing on M7
# keeps a free track on either side. Double width would halve the
# resistance, but is not legal (M7.W.3: the widths table goes from 32 to
# 160 nm). With the rule on M7 alone for the 66 hops over 300 ps, the
# global router cleared its overflow and dropped no rule; top-06's rule on
# M6 and M7 for 120 hops was dropped from 41 of them, which then shorted in
# detailed routing (runs/top-07.rst). The rule is kept for the global route.
set spaced {}
foreach name [space_hops $hops 300.0 $slew_limit eco hop_space_m7 {-spacing {M7 *2}}] {
  if {[lsearch -exact $spaced_before $name] < 0} {
    lappend spaced $name
  }
}
puts "top: eco, [llength $spaced_before] hops with a rule from the balance stage, [llength $spaced] given one now"

# The hops are kept from the repairs, which could only put buffers over a
# slice, where none can stand
set hop_names [lmap net $hops {$net getName}]
set_dont_touch [get_nets $hop_names]

# Repair on the extracted wires
# Slew first, then setup, and hold last with delay cells, as in the balance
# stage; setup keeps 15 ps. Every net keeps its extracted wires, and a new
# or changed one is estimated from placement (without this, the first run
# of the stage repaired on wire load models, EST-0027).
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10
report_step "after slew repair"
repair_timing -setup -skip_pin_swap -setup_margin 15
report_step "after setup repair"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15 -setup_margin 15 -max_buffer_percent 10
report_step "after hold repair"
repair_port_hold 15.0 15.0 HB1xp67_ASAP7_75t_R eco
report_step "after the ports' hold repair"
unset_dont_touch [get_nets $hop_names]

# Count the cells that the repairs added and resized
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
puts "top: eco, $added_count cells added ([join [lmap {m c} $added {string cat $c " " $m}] {, }]), $resized resized"

# Legalize the new and resized cells only
legalize_changed $masters_before

# The nets to route again: those whose pins changed or moved, and the spaced
# hops
set signatures_after [net_signatures]
set reroute {}
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  dict set reroute $name changed
}
foreach name $spaced {
  dict set reroute $name ruled
}

# Keep the router off the gaps of the balance stage's markers, and its M4
# line ends off the slices' side edges
foreach name [block_marker_gaps $reports/balance_drc.rpt eco] {
  dict set reroute $name marker
}
block_slice_edges M4 0.2 eco

# Route again only if something changed
if {[dict size $reroute] == 0} {
  puts "top: eco, nothing changed, the balanced routes stay"
} else {
  set counts {}
  dict for {name why} $reroute {
    unroute_net $name
    dict incr counts $why
  }
  puts "top: eco, [dict size $reroute] nets to route again ($counts)"

  # Global route, the changed hops on M6 and M7 as in the reroute and balance
  # stages. The spacing rules are taken off the hops for the global route
  # only: with 120 of them on, the balance stage's global router went
  # through rounds of 50 iterations, dropping a few rules in each
  # (GRT-0273). The detailed router keeps to them within the guides.
  set hop_retyped {}
  foreach net $hops {
    if {[dict exists $reroute [$net getName]]} {
      $net setSigType CLOCK
      lappend hop_retyped $net
    }
  }
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "hop_space"} {
      $net setNonDefaultRule NULL
      lappend ruled $net
    }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -verbose -congestion_report_file $reports/eco_congestion.rpt
  set rule [$block findNonDefaultRule hop_space]
  foreach net $ruled {
    $net setNonDefaultRule $rule
  }
  foreach net $hop_retyped {
    $net setSigType SIGNAL
  }
  puts "top: eco, global route done, [llength $ruled] hops spaced in detailed routing"
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "$unguided nets have no guide after the global route"
  }

  # Every wire goes, and the detailed router routes the whole top from its
  # guides
  route_from_guides eco
}
set left 0
if {[file exists $reports/eco_drc.rpt]} {
  set stream [open $reports/eco_drc.rpt]
  set left [llength [regexp -all -inline {violation type:} [read $stream]]]
  close $stream
}
puts "top: eco, $left markers left by the detailed route"

check_top_layers eco
write_top eco
fill_and_write_final filled

# Report on the extracted routes, which the respace stage reads
extract_top filled
read_top_constraints
set_propagated_clock [all_clocks]
report_step "after, extracted"
set hop_slews [lsort -real -decreasing [lmap net $hops {net_load_slew $net}]]
set over 0
foreach slew $hop_slews {
  if {$slew > $slew_limit} {
    incr over
  }
}
puts [format "top: eco, after, hops: worst load slew %.1f ps, %d over the %.0f ps limit" [lindex $hop_slews 0] $over $slew_limit]
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
