# Closure helpers of the balance and ECO stages

# Extract the routed top and time it at both corners
proc extract_top {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(TOP_BUILD)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_BUILD)/$name.spef
  }
}

# Each net's pins with their cells' places and masters, to find the nets to
# route again
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The data hops over the west slices: signal nets in the west arm whose pins
# span more than a slice's height less a channel, as in the reroute stage
proc find_hops {} {
  find_regions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arm_right [expr {round(($::notch_x + 10) * $dbu)}]
  set hops {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box xMax] < $arm_right && [$box yMax] - [$box yMin] > 150 * $dbu} {
      lappend hops $net
    }
  }
  return $hops
}

# The worst slew at any load pin of a net, over both corners, in ps
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Give a rule to each hop whose extracted far-end slew is over the target,
# and return their names; with an empty target, only count the hops over the
# limit. The rule is double spacing on M6 and M7 unless another is named.
# A hop's far-end slew rests on its driver, its wire and the coupling to the
# wires beside it (23 to 65 fF for the same 219 um in top-05). The spacing
# takes the neighbours a track further away. A rule on every hop did not fit
# the tracks over the west slices in the global router (runs/top-06-eco.rst).
proc space_hops {hops target limit stage {rule hop_space} {shape {-spacing {M6:M7 *2}}}} {
  set block [ord::get_db_block]
  if {$target ne "" && [$block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule {*}$shape
  }
  set spaced {}
  set slews {}
  foreach net $hops {
    set slew [net_load_slew $net]
    lappend slews $slew
    if {$target ne "" && $slew > $target} {
      assign_ndr -ndr $rule -net [$net getName]
      lappend spaced [$net getName]
    }
  }
  set slews [lsort -real -decreasing $slews]
  set over 0
  foreach slew $slews {
    if {$slew > $limit} {
      incr over
    }
  }
  if {$target eq ""} {
    set ruled "none spaced"
  } else {
    set ruled [format "%d over the %.0f ps target given %s" [llength $spaced] $target $rule]
  }
  puts [format "top: %s, %d hops, worst load slew %.1f ps, %d over the %.0f ps limit, %s" \
    $stage [llength $hops] [lindex $slews 0] $over $limit $ruled]
  return $spaced
}

# Keep the router off the gaps of a detailed route's markers, and return the
# nets in them
# For a marker between a net and an obstruction (top-05 and release 1.0: an
# M4 line end 61 nm from a slice's edge, where the rules want more), the
# detailed router kept choosing the same track through every iteration. A
# routing blockage over the gap on the marker's layer keeps it away once the
# net is routed again.
proc block_marker_gaps {report stage} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  if {![file exists $report]} {
    error "no detailed-route report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  set markers 0
  set blockages 0
  foreach {all kind sources x0 y0 x1 y1 layer} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    incr markers
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
    if {[string match "*obstruction:*" $sources]} {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "marker on unknown layer $layer in $report"
      }
      set margin 0.02
      odb::dbObstruction_create $block $tech_layer \
        [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]
      incr blockages
    }
    puts "top: $stage, marker $kind on $layer at ($x0, $y0) to ($x1, $y1): $sources"
  }
  set listed [llength [regexp -all -inline {violation type:} $text]]
  if {$markers != $listed} {
    error "read $markers of the $listed markers in $report"
  }
  puts "top: $stage, $markers markers in [file tail $report], $blockages gap blockages, [llength $nets] nets to route again"
  return $nets
}

# Keep the router's line ends on a layer off the slices' west and east edges
# An M4 line end 61 nm from a slice's edge, where the rules want more, came
# back on another net in each full route: net382 in release 1.0 and in the
# reroute stage of top-06, net1913 in the balance stage of top-07, once
# net382's gap was blocked. A blockage of the given width along each of those
# edges keeps every line end out of the gap. The slices have no pins on
# those edges (all on M5, at the south edge).
proc block_slice_edges {layer width stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "no layer $layer"
  }
  set step [expr {round($width * $dbu)}]
  set count 0
  dict for {number inst} [find_slices] {
    set box [$inst getBBox]
    foreach {x0 x1} [list [expr {[$box xMin] - $step}] [$box xMin] [$box xMax] [expr {[$box xMax] + $step}]] {
      odb::dbObstruction_create $block $tech_layer $x0 [$box yMin] $x1 [$box yMax]
      incr count
    }
  }
  puts "top: $stage, $count blockages of $width um on $layer along the slices' west and east edges"
}

# Hold from the input ports, with delay cells before the registers
# Slacks and margins in ps, the session's time unit.
# The resizer's hold repair puts no cell on a net that a port drives: in the
# ECO stage of top-07 it found 44 endpoints under its margin at FF, every one
# a scan_in port into its retiming register, and added nothing. Each such
# register gets hold cells before its D pin, one at a time, while its own
# setup slack stays over the setup margin; a cell that takes the setup slack
# under it is taken out again. Returns the number of cells added.
proc repair_port_hold {hold_margin setup_margin cell stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set ends {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner fast \
                  -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[lsearch -exact $ends $end] < 0} {
      lappend ends $end
    }
  }
  foreach end $ends {
    set inst [$block findInst [file dirname $end]]
    if {$inst eq "NULL"} {
      error "no register for the endpoint $end"
    }
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set k 0} {$k < 4} {incr k} {
      set pin [get_pins $end]
      if {[get_property $pin slack_min] >= $hold_margin} break
      incr ::port_hold_index
      set name porthold_$::port_hold_index
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name $name -net_name net_$name
      if {[get_property [get_pins $end] slack_max] < $setup_margin} {
        remove_buffers [get_cells $name]
        break
      }
      incr added
    }
    puts [format "top: %s, port hold at %s: hold %.1f ps, setup %.1f ps" $stage $end \
      [get_property [get_pins $end] slack_min] [get_property [get_pins $end] slack_max]]
  }
  puts "top: $stage, [llength $ends] port endpoints under the hold margin, $added hold cells added"
  return $added
}
set ::port_hold_index 0

# Take out a net's wires and guides, so that it is routed again
proc unroute_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route again is not in the top"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# Legalize only the cells that are new or changed since a snapshot
proc snapshot_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "top: [llength $locked] cells held in place while the rest were legalized"
}

# Take out every wire and route the whole top in detail from its guides
proc route_from_guides {stage} {
  set block [ord::get_db_block]
  set reports $::env(TOP_BUILD)/reports
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "top: $stage, $removed wires removed, routing from the guides"
  detailed_route \
    -output_drc $reports/${stage}_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  puts "top: $stage, detailed route done"
  check_antennas -report_file $reports/${stage}_antennas.txt
  if {![design_is_routed]} {
    error "the top has unrouted nets after the $stage stage"
  }
}

# Stop on any net with wires above M7
proc check_top_layers {stage} {
  set decoder [odb::dbWireDecoder]
  set high 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        incr high
        break
      }
    }
  }
  puts "top: $stage, $high nets with wires above M7"
  if {$high} {
    error "$high nets have wires above M7 after the $stage stage"
  }
}

# Fill every row with the filler cells of all three flavours, check the
# placement and connect the fillers' supplies (see route.tcl); used by the
# balance, ECO and respace stages
proc fill_rows {} {
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}

# Fill every row, and write the database and DEF under a
# name: final for the balance stage, filled for the ECO stage, whose routes
# the respace stage finishes
proc fill_and_write_final {{name final}} {
  fill_rows
  puts "top: rows filled"
  write_top $name
  write_def $::env(TOP_BUILD)/$name.def
  puts "top: wrote $name.def"
}

# Clock balance of the reroute and balance stages
# The balanced points are each region's tap and each slice's clock buffer. A
# region's arrival is its registers' mean late arrival at the slow corner, and
# a slice's is its pin's arrival plus its view's insertion ($::slice_insertion,
# from read_slice_insertion). The points use the regions of find_regions.
proc balance_points {} {
  set block [ord::get_db_block]
  set points {}
  dict for {name region} $::regions {
    if {[$block findNet clknet_tap_$name] eq "NULL"} {
      error "no tap net for region $name"
    }
    dict set points clktap_$name [list region $name]
  }
  dict for {number region} $::slice_region {
    dict set points clkslice_$number [list slice $number]
  }
  return $points
}

# A point's arrival, at the slow corner, late; the points are in $::points
proc point_arrival {point} {
  lassign [dict get $::points $point] kind name
  if {$kind eq "slice"} {
    set pin [get_pins u_slice_$name/core_clk]
    return [expr {[get_property $pin arrival_max_rise] + $::slice_insertion}]
  }
  set total 0.0
  set count 0
  foreach name_pin [tree_sinks [[ord::get_db_block] findNet clknet_tap_$name]] {
    set total [expr {$total + [get_property [get_pins $name_pin] arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "region $name has no registers"
  }
  return [expr {$total / $count}]
}

# The delay buffers ahead of a point, nearest the point first
proc point_chain {point} {
  set inst [[ord::get_db_block] findInst $point]
  set chain {}
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# The mean delay of one chain buffer at the slow corner, over every chain
# ahead of the points in $::points, on the parasitics loaded now
proc chain_stage_delay {stage} {
  set stage_delays {}
  dict for {point info} $::points {
    foreach buffer [point_chain $point] {
      set in [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
      set out [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
      lappend stage_delays [expr {$out - $in}]
    }
  }
  if {![llength $stage_delays]} {
    error "no delay buffers found ahead of the taps and slice buffers"
  }
  set stage_delay [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]
  puts [format "top: %s, %d delay buffers, %.1f ps each at the slow corner" $stage [llength $stage_delays] $stage_delay]
  return $stage_delay
}
