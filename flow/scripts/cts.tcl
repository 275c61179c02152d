# Slice clock tree

source [file join [file dirname [info script]] corners.tcl]
read_slice_corners repair
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports
file mkdir $reports
set clock_net [[$block findBTerm core_clk] getNet]

# Take the store clock pins off core_clk
# The tree builder gives macros a tree of their own and clocked a top's stores
# 150 ps before their registers. Each store joins the register tree instead.
set stores {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend stores $iterm
  }
}
foreach iterm $stores {
  $iterm disconnect
}
puts "slice: [llength $stores] store clock pins off core_clk, [llength [$clock_net getITerms]] register clock pins left"

# Build the register tree
# LVT buffers match the flops' flavour. Clusters of 20 flops within 30 um keep
# a leaf's clock-pin slew under the 60 ps that sign-off allows at TT.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets
puts "slice: clock tree built"

# Find the leaf buffers, the drivers of the register clock nets
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [[$iterm getInst] getName] $net
    }
  }
}
puts "slice: [dict size $leaves] leaf buffers"

# Give each store a leaf buffer of its own
# A store's clock pin sits at its top corner, up to 53 um from the nearest
# register leaf, and hung on that leaf a store was clocked 50 ps after its
# registers. Its own buffer hangs on the same branch as the nearest leaf and
# stands at the pin, so the store is clocked at leaf level. A BUFx12 drives
# the store's 25 fF clock pin.
set dbu [$block getDbUnitsPerMicron]
set store_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach iterm $stores {
  set store [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set nearest_distance 1e12
  dict for {name net} $leaves {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set branch [[[$block findInst $nearest] findITerm A] getNet]

  # Place the buffer clear of the store's 2 um halo, on its pin side
  set name clkbuf_[lindex [split [$store getName] .] 0]
  set buffer [odb::dbInst_create $block $store_buffer $name]
  set leaf [odb::dbNet_create $block clknet_[lindex [split [$store getName] .] 0]]
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  if {[$store getOrient] eq "R0"} {
    set x [expr {$pin_x - round(2.5 * $dbu) - [$store_buffer getWidth]}]
  } else {
    set x [expr {$pin_x + round(2.5 * $dbu)}]
  }
  $buffer setLocation $x [expr {$pin_y - [$store_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  puts [format "slice: %s clock on %s, beside %s, %.1f um from the pin" [$store getName] $name $nearest \
    [expr {$nearest_distance / double($dbu)}]]
}

# Time the built tree
# Reading the SDC again moves the port delays to the registers' mean arrival.
set ::clock_tree_built 1
read_slice_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_corners "after the tree"

# Compare each store's clock with the registers that launch into it
foreach iterm $stores {
  set store [[$iterm getInst] getName]
  set clock_pin [get_pins $store/clk]
  set arrivals {}
  foreach pin [get_fanin -to [get_pins $store/* -filter "direction==input"] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] && $pin ne $clock_pin} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts [format "slice: %s clock at %.1f ps, its %d launching registers at %.1f to %.1f ps, mean %.1f (slow, late)" \
    $store [get_property $clock_pin arrival_max_rise] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# Repair slew and setup, then hold at both corners
# The stores ask about 50 ps of hold at every input. Their hold buffers go
# into the soft bands in front of the store pins.
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 10
report_corners "after setup repair"
repair_timing -hold -hold_margin 20 -max_buffer_percent 20
report_corners "after hold repair"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after legalization"

# Report timing and the tree
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew} -digits 1 > $reports/cts_hold.txt
report_clock_skew -digits 1 >> $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# Connect the supply pins of the cells added here
global_connect

write_slice cts
