# Top reroute: the long hops on M6 and M7, the clock balanced again

# runs/top-03 found the west arm's long nets routed up the slices' own
# margins on M3 and M5, where placement had estimated them on M6 and M7.
# This stage routes the top again from the repaired global route of the
# route stage. The clock trunk and every data net that spans a west slice are
# held to M6 and M7 in the global route, the delay chains are set again on
# the global routes, and slew, setup and hold are repaired as in the route
# stage. The global router gives its clock layer range to every clock-typed
# net that drives no register clock pin, so the data hops are typed CLOCK for
# the global routes only. The spare cells' supply pins are connected here,
# since global_connect skips the spares, which are dont_touch.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] closure.tcl]
read_top_corners route
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Connect the spares' supply pins
# The others are the route stage's repair cells, which that stage connected
# only after it wrote route.odb.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set connected 0
set others 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supplies $type] || [$iterm getNet] ne "NULL"} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [dict get $supplies $type]
    $inst setDoNotTouch $held
    if {[string match spare_* [$inst getName]]} {
      incr connected
    } else {
      incr others
    }
  }
}
puts "top: reroute, $connected spare supply pins and $others supply pins of other cells connected"

# The trunk: the root, the hub and the spines
set trunk {}
foreach net [$block getNets] {
  if {[regexp {^clknet_(root|root_mid|hub|west_\d+|south_\d+)$} [$net getName]]} {
    lappend trunk $net
  }
}
if {[llength $trunk] < 8} {
  error "found only [llength $trunk] trunk nets"
}

# The data hops: signal nets in the west arm whose pins span more than a
# slice's height less a channel
set hops [find_hops]
puts "top: reroute, [llength $trunk] trunk nets, [llength $hops] data hops over the west slices"

# Remove every wire
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  $net clearGuides
}
puts "top: reroute, $removed wires removed"

# Global route, the trunk and the hops on M6 and M7
set hop_names [lmap net $hops {$net getName}]
foreach net $hops {
  $net setSigType CLOCK
}
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
pin_access
global_route -congestion_report_file $reports/reroute_congestion.rpt -verbose
foreach {name nets} [list trunk $trunk hops $hops] {
  set layers {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      dict incr layers [[$guide getLayer] getName]
    }
  }
  puts "top: reroute, $name guides by layer: $layers"
}
set flat 0
foreach net $hops {
  if {"M7" ni [lmap guide [$net getGuides] {[$guide getLayer] getName}]} {
    incr flat
  }
}
puts "top: reroute, $flat of [llength $hops] data hops have no guide on M7"
estimate_parasitics -global_routing
report_corners "after global route"

# The balanced points, their arrivals and chains, and the delay of one chain
# buffer, measured on the global routes (closure.tcl)
set slice_insertion [read_slice_insertion]
set points [balance_points]
set stage_delay [chain_stage_delay reroute]

# The earliest common arrival the chains can reach
set target 0.0
dict for {point info} $points {
  set arrival [point_arrival $point]
  set length [llength [point_chain $point]]
  set target [expr {max($target, $arrival - $length * $stage_delay)}]
}
puts [format "top: reroute, balancing to %.1f ps" $target]

# Lengthen or shorten each chain toward the target, in two rounds
set chain_index 0
set added 0
set taken 0
foreach round {1 2} {
  set masters [snapshot_masters]
  global_route -start_incremental
  dict for {point info} $points {
    set arrival [point_arrival $point]
    set chain [point_chain $point]
    set length [llength $chain]
    set wanted [expr {max(0, $length + int(round(($target - $arrival) / $stage_delay)))}]
    puts [format "top: reroute, round %d, %-18s at %.1f ps, chain of %d, now %d" $round $point $arrival $length $wanted]
    set inst [$block findInst $point]
    set iterm [$inst findITerm A]
    if {$wanted < $length} {
      # Take out the buffers nearest the point
      set dropped [lrange $chain 0 [expr {$length - $wanted - 1}]]
      set source [[[lindex $dropped end] findITerm A] getNet]
      $iterm disconnect
      $iterm connect $source
      foreach buffer $dropped {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr taken
      }
    } elseif {$wanted > $length} {
      # Add buffers at the point
      set source [$iterm getNet]
      lassign [$inst getLocation] x y
      $iterm disconnect
      for {set k $length} {$k < $wanted} {incr k} {
        incr chain_index
        set net [odb::dbNet_create $block clknet_delay_rr_$chain_index]
        set buffer [odb::dbInst_create $block $delay_master clkdelay_rr_$chain_index]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
        set source $net
      }
      $iterm connect $source
    }
  }
  legalize_changed $masters
  global_route -end_incremental -congestion_report_file $reports/reroute_congestion_balance$round.rpt
  # A whole placement estimate clears the resizer's record of the nets
  # edited here; without it, repair_design stops (EST-0104).
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
puts "top: reroute, $added delay buffers added, $taken taken out"
dict for {point info} $points {
  puts [format "top: reroute, %-18s at %.1f ps after balancing (slow, late, global routes)" $point [point_arrival $point]]
}
report_corners "after balancing"

# Repair slew and setup on the global routes, hold on placement parasitics
# as in the route stage, whose hold repair on the global routes stalled
set masters [snapshot_masters]

# Drive each hop from a BUFx16f
# A hop crosses a whole slice, where no repeater can stand, so its far-end
# slew rests on its driver and its wire alone. On runs/top-05's routes, 69
# of the 79 pins over the slew limit were hop ends, and a BUFx16f in place
# of a BUFx6f took 40 to 50 ps off them. Done in the balance stage instead,
# the resize made all 901 hops changed nets, and their new global routes
# pushed the trunk to two channels 80 ps late (runs/release-1.0.rst).
set upsized 0
foreach net $hops {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^BUFx([0-9]+)} [[$driver getMaster] getName] -> strength] && $strength < 16} {
      replace_cell [$driver getName] BUFx16f_ASAP7_75t_L
      incr upsized
    }
  }
}
puts "top: reroute, $upsized hop drivers resized to BUFx16f"
# A whole placement estimate clears the resizer's record of the resized
# drivers' nets; without it, repair_design stopped (EST-0104).
estimate_parasitics -placement
estimate_parasitics -global_routing

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin 10
global_route -start_incremental
estimate_parasitics -placement
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 20 -setup_margin 15 -max_buffer_percent 40
report_corners "after hold repair on placement parasitics"
legalize_changed $masters
global_route -end_incremental -congestion_report_file $reports/reroute_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair on the global routes"
puts "top: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 > $reports/reroute_global_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/reroute_global_hold.txt

# The hops stay typed CLOCK through the incremental routes above, so that a
# hop that the repair changes keeps to M6 and M7.
foreach name $hop_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
  }
}

# Detailed route
# The detailed router took its layers, M2 to M7, at the first pin_access.
detailed_route \
  -output_drc $reports/reroute_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
puts "top: reroute, detailed route done"
check_antennas -report_file $reports/reroute_antennas.txt
if {![design_is_routed]} {
  error "the top has unrouted nets"
}

write_top reroute

# Count the nets with wires on M8
# runs/top-04 found 104, when the detailed router had read its layers with
# M8 still in range.
set decoder [odb::dbWireDecoder]
set high 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M8"} {
      incr high
      break
    }
  }
}
puts "top: reroute, $high nets with wires on M8"
report_wire_length -net [lmap net $trunk {$net getName}] -detailed_route -verbose > $reports/reroute_trunk.txt

# The balance stage extracts this database, sets the chains on the
# extracted wires, routes it again and fills it.
