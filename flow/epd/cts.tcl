# Top clock trees

source [file join [file dirname [info script]] load.tcl]
read_top_corners repair
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports
set clock_net [[$block findBTerm core_clk] getNet]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

# The stock tree builder put its root at the centre of the L's bounding box,
# outside the core, and reached the registers 586 to 1,260 ps after the port.
# The top's core_clk is built here as a trunk instead: a root at the port, a
# spine up the west arm through the channels and one along the strip, and a
# tap in each region, under which the tree builder makes a local tree.

proc add_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

find_regions
puts "top: [dict size $regions] clock regions"

# Move each register clock pin to its region's tap net
# A pin outside every region goes to the nearest tap.
set slice_pins {}
dict for {name region} $regions {
  dict set tap_nets $name [add_net clknet_tap_$name]
  dict set sink_count $name 0
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "epd_slice"} {
    lappend slice_pins $iterm
    continue
  }
  if {[$iterm isOutputSignal]} continue
  lassign [$inst getLocation] x y
  set chosen [region_of [microns $x] [microns $y]]
  $iterm disconnect
  $iterm connect [dict get $tap_nets $chosen]
  dict incr sink_count $chosen
}
dict for {name count} $sink_count {
  puts "top: region $name, $count register clock pins"
}

# Build the trunk
# The root stands at the port and drives a hub where the arms meet, through
# a second buffer halfway, since the 439 um run was the trunk's longest. From
# the hub, the west spine has a buffer in each channel, 227 um apart over the
# slices on M7, and the south spine one at the start of each strip segment.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [microns [$port_box xMin]]
set port_y [microns [$port_box yMax]]
set spine_x [expr {$notch_x - 6}]
set hub_y [expr {$corner_top - 12}]
set root_net [add_net clknet_root]
add_buffer $buffer_master clkroot $clock_net $root_net $port_x [expr {$port_y + 2}]
set root_mid_net [add_net clknet_root_mid]
add_buffer $buffer_master clkroot_mid $root_net $root_mid_net \
  [expr {($port_x + $spine_x) / 2}] [expr {($port_y + $hub_y) / 2}]
set hub_net [add_net clknet_hub]
add_buffer $buffer_master clkhub $root_mid_net $hub_net $spine_x $hub_y
dict set region_inputs corner $hub_net

set previous $hub_net
for {set k 1} {$k < [llength $west]} {incr k} {
  set net [add_net clknet_west_$k]
  lassign [dict get $regions channel$k] x0 y0 x1 y1 tap_x tap_y
  add_buffer $buffer_master clkspine_west_$k $previous $net $spine_x $y0
  dict set region_inputs channel$k $net
  set previous $net
}

set previous $hub_net
foreach entry $south {
  lassign $entry number x0 x1 y1
  set net [add_net clknet_south_$number]
  add_buffer $buffer_master clkspine_south_$number $previous $net $x0 [expr {$y1 + 1}]
  dict set region_inputs strip$number $net
  set previous $net
}

# Drop from the spine to each tap and slice buffer through a buffer of its own
# The delay chains that balance the regions go behind the drops, so that
# balancing never changes a trunk net's pins, and an incremental global route
# never takes a trunk net off M6 and M7 (runs/top-04 found one on M5).
proc add_drop {name spine_net} {
  set driver ""
  foreach iterm [$spine_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set net [add_net clknet_drop_$name]
  add_buffer $::buffer_master clkdrop_$name $spine_net $net \
    [expr {[microns $x] - 3}] [expr {[microns $y] + 2}]
  return $net
}

# Put a tap in each region, driven through its drop
dict for {name region} $regions {
  lassign $region x0 y0 x1 y1 tap_x tap_y
  set drop_net [add_drop $name [dict get $region_inputs $name]]
  add_buffer $buffer_master clktap_$name $drop_net [dict get $tap_nets $name] $tap_x $tap_y
}

# Hang each slice's clock pin on its region's spine net
# The slice clocks its registers about 150 ps after its pin (its Liberty's
# clock tree path), about what the tap and the local tree take, so the pin
# joins the net ahead of the tap.
foreach iterm $slice_pins {
  set slice [$iterm getInst]
  regexp {^u_slice_(\d+)$} [$slice getName] -> number
  set region [dict get $slice_region $number]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set net [add_net clknet_slice_$number]
  $iterm disconnect
  $iterm connect $net
  if {[$slice getOrient] eq "R0"} {
    set y [expr {[microns $pin_y] - 2}]
  } else {
    set y [expr {[microns $pin_y] + 1}]
  }
  set drop_net [add_drop slice_$number [dict get $region_inputs $region]]
  dict set slice_buffers $number [add_buffer $buffer_master clkslice_$number $drop_net $net [microns $pin_x] $y]
}
detailed_placement
puts "top: trunk built, [dict size $regions] taps, [llength $slice_pins] slice buffers"

# Build the local trees and the APB tree
# LVT buffers match the flops' flavour. Clusters of 20 flops within 30 um keep
# a leaf's clock-pin slew under the 60 ps that sign-off allows at TT.
estimate_parasitics -placement
set tree_nets [lmap name [dict keys $tap_nets] {set name clknet_tap_$name}]
lappend tree_nets [[[$block findBTerm apb_pclk] getNet] getName]
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30
puts "top: local trees built"

# Time the built tree
# Reading the SDC again moves the port delays to the registers' mean arrival.
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the slice's clock insertion from its slow view
set slice_insertion [read_slice_insertion]
puts [format "top: slice clock insertion %.1f ps (slow)" $slice_insertion]

# Measure each region's mean register clock arrival (tree_sinks is in
# load.tcl)
proc region_arrivals {} {
  set arrival {}
  dict for {name net} $::tap_nets {
    set total 0.0
    set count 0
    foreach name_pin [tree_sinks $net] {
      set total [expr {$total + [get_property [get_pins $name_pin] arrival_max_rise]}]
      incr count
    }
    dict set arrival $name [expr {$count ? $total / $count : 0.0}]
  }
  dict for {number region} $::slice_region {
    set pin [get_pins u_slice_$number/core_clk]
    puts [format "top: %-9s registers at %.1f ps, u_slice_%s registers at %.1f ps (slow, late)" \
      $region [dict get $arrival $region] $number [expr {[get_property $pin arrival_max_rise] + $::slice_insertion}]]
  }
  return $arrival
}
set arrival [region_arrivals]

# Balance the regions and the slices with delay chains
# Each region's registers, and each slice's registers through its pin, should
# be clocked with the latest region. A chain of BUFx4 goes ahead of each tap
# and each slice buffer, about 25 ps a stage at SS. A second round corrects
# the first.
proc insert_chain {pin_name count} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name pin
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set source [$iterm getNet]
  lassign [$inst getLocation] x y
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set index [incr ::chain_index]
    set net [odb::dbNet_create $block clknet_delay_$index]
    set buffer [odb::dbInst_create $block $::delay_master clkdelay_$index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $iterm connect $source
}

set chain_index 0
foreach round {1 2} {
  set target 0.0
  dict for {name mean} $arrival {
    set target [expr {max($target, $mean)}]
  }
  dict for {number region} $slice_region {
    set slice_arrival [expr {[get_property [get_pins u_slice_$number/core_clk] arrival_max_rise] + $slice_insertion}]
    dict set slice_arrivals $number $slice_arrival
    set target [expr {max($target, $slice_arrival)}]
  }
  set added 0
  dict for {name mean} $arrival {
    set count [expr {int(round(($target - $mean) / 25.0))}]
    if {$count > 0} {
      insert_chain clktap_$name/A $count
      incr added $count
    }
  }
  dict for {number slice_arrival} $slice_arrivals {
    set count [expr {int(round(($target - $slice_arrival) / 25.0))}]
    if {$count > 0} {
      insert_chain clkslice_$number/A $count
      incr added $count
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "top: balancing round %d, target %.1f ps, %d delay buffers" $round $target $added]
  set arrival [region_arrivals]
}

report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_corners "after the tree"

# Repair slew and setup, then hold at both corners
# Hold keeps 20 ps, because flat timing reads a few ps worse than the slices'
# views do.
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 10
report_corners "after setup repair"
# The input ports need about 90 ps of hold each at FF, because their delays
# count from the registers' mean arrival, and the 5% derates on the 780 ps
# tree do not cancel there. The HB delay cells, which the platform keeps out,
# give that in three cells in place of eight buffers. Hold repair keeps
# 15 ps of setup: in runs/top-05, the delay cells that a 20 ps hold margin
# put on the elbow's scan inputs cost them 9.9 ps of setup at SS.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 20 -setup_margin 15 -max_buffer_percent 40
report_corners "after hold repair"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after legalization"
set arrival [region_arrivals]

# Report timing and the tree
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew} -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_clock_skew -digits 1 >> $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# Connect the supply pins of the cells added here
global_connect
write_top cts
