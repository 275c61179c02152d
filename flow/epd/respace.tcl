# Top respace stage, first session: pick the nets over the slew target
#
# The ECO stage routes the whole top again from its guides, so the detailed
# router gives every hop new tracks. In top-07 the 64 hops that it spaced
# came out at 22 to 35 fF, but three hops without the rule gained a
# neighbour at the minimum spacing on either side over their whole length:
# net3745 went from 23.5 to 59.1 fF and from 129 to 394 ps of far-end slew,
# on the same resistance (2.95 kOhm). Which hop loses its free tracks is
# settled only by the detailed route, so no threshold on the slews before
# it can pick them. This stage works on the ECO stage's extracted routes
# instead, and the next session routes the nets that it changes again with
# every other wire held, so that no other net moves:
# - a hop over the target gets double spacing on M7, where it runs over the
#   slice;
# - any other net over the limit gets a buffer for its loads over the
#   limit, halfway along an L from its driver to them (below). Double spacing did not fit the strip: five strip nets
#   given it on M3 to M7 kept 68 markers through the router's iterations
#   (runs/top-08.rst). The one such net of top-07, net415 (328.2 ps), runs
#   92 um up the elbow and 64 um along the strip between two BUFx16f.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] closure.tcl]
set build $::env(TOP_BUILD)
read_top_corners filled
foreach corner {slow fast} {
  read_spef -corner $corner $build/filled.spef
}
# The port budgets follow the built tree
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The limit of the constraints, and the hops' target 20 ps below it, so
# that a hop near the limit is spaced as well
set slew_limit 320.0
set target 300.0

# Each signal net's worst load slew
# A tie cell's net carries a constant, which the slew limit does not judge:
# the spares' tie nets read 1,354 and 1,011 ps in top-07, where sign-off and
# report_check_types count no pin of theirs.
set hops [dict create]
foreach net [find_hops] {
  dict set hops [$net getName] 1
}
set spaced {}
set buffered {}
set over_limit 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} continue
  set slew [net_load_slew $net]
  if {$slew > $slew_limit} {
    incr over_limit
  }
  if {[dict exists $hops [$net getName]]} {
    if {$slew > $target} {
      lappend spaced [list $net $slew]
    }
  } elseif {$slew > $slew_limit} {
    lappend buffered [list $net $slew]
  }
}
puts [format "top: respace, %d signal nets over the %.0f ps limit: %d hops over the %.0f ps target to space, %d other nets to buffer" \
  $over_limit $slew_limit [llength $spaced] $target [llength $buffered]]

# The driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

set reroute {}

# Space the hops
if {[llength $spaced]} {
  if {[$block findNonDefaultRule respace] eq "NULL"} {
    create_ndr -name respace -spacing {M7 *2}
  }
}
foreach item [lsort -real -decreasing -index 1 $spaced] {
  lassign $item net slew
  set old [$net getNonDefaultRule]
  set old [expr {$old eq "NULL" ? "no rule" : "rule [$old getName]"}]
  set driver [[driver_of $net] getInst]
  puts [format "top: respace, hop %s %.1f ps, %s, driven by %s (%s), spaced" [$net getName] $slew $old \
    [$driver getName] [[$driver getMaster] getName]]
  assign_ndr -ndr respace -net [$net getName]
  lappend reroute [$net getName]
}

# Buffer the others: a buffer drives the loads over the limit. Behind a
# buffer it stands halfway along an L from the driver to those loads'
# centre, on the L whose halfway point lies outside the slices; behind any
# other cell, beside the driver (below). The L's corner, used up to top-09,
# lies at one end of a straight net: issue 19's build left a 90 um strip net
# from a scan flop's QN (330.7 ps at its far load) that way.
set slices [lmap inst [dict values [find_slices]] {$inst getBBox}]
proc inside_slice {x y} {
  foreach box $::slices {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The point halfway along the L from (xd, yd) through (xc, yc) to (xl, yl)
proc l_halfway {xd yd xc yc xl yl} {
  set half [expr {(abs($xl - $xd) + abs($yl - $yd)) / 2.0}]
  set first [expr {abs($xc - $xd) + abs($yc - $yd)}]
  if {$half <= $first} {
    set fraction [expr {$first > 0 ? $half / $first : 0.0}]
    return [list [expr {round($xd + ($xc - $xd) * $fraction)}] [expr {round($yd + ($yc - $yd) * $fraction)}]]
  }
  set second [expr {abs($xl - $xc) + abs($yl - $yc)}]
  set fraction [expr {$second > 0 ? ($half - $first) / $second : 0.0}]
  return [list [expr {round($xc + ($xl - $xc) * $fraction)}] [expr {round($yc + ($yl - $yc) * $fraction)}]]
}
# A buffer of the driver's own master if it is one, else a BUFx4f of the
# driver's threshold flavour
proc buffer_master {driver} {
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    return $master
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    error "no threshold flavour in $master"
  }
  return BUFx4f_ASAP7_75t_$flavour
}
set masters_before [snapshot_masters]
set count 0
set buffers {}
foreach item [lsort -real -decreasing -index 1 $buffered] {
  lassign $item net slew
  set driver [driver_of $net]
  if {[llength [$net getBTerms]]} {
    error "net [$net getName] ([format %.1f $slew] ps) has a port: only a net between cells is buffered here"
  }
  set far {}
  set near 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[get_property [get_pins $pin] slew_max] > $slew_limit} {
      lappend far $iterm
    } else {
      incr near
    }
  }
  if {![llength $far]} {
    error "net [$net getName] ([format %.1f $slew] ps) has no load over the limit"
  }
  lassign [centre_of [$driver getInst]] xd yd
  set xl 0.0
  set yl 0.0
  foreach iterm $far {
    lassign [centre_of [$iterm getInst]] x y
    set xl [expr {$xl + $x / double([llength $far])}]
    set yl [expr {$yl + $y / double([llength $far])}]
  }
  # A buffer's net is slow for its wire, so the new buffer splits the wire;
  # any other driver is slow for its drive, so the new buffer stands beside
  # it and drives the wire along the tracks that the old net leaves free.
  # In top-10 a buffer halfway along _03155_'s 90 um from a scan flop's QN
  # kept rule markers with held M3 wires of the strip through four attempts.
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set best ""
    foreach corner [list [list $xd $yl] [list $xl $yd]] {
      lassign [l_halfway $xd $yd {*}$corner $xl $yl] x y
      if {![inside_slice $x $y]} {
        set best [list $x $y]
        break
      }
    }
    if {$best eq ""} {
      error "net [$net getName]: the halfway points of both Ls lie over a slice"
    }
  } else {
    set best [list $xd $yd]
  }
  lassign $best x y
  set master [buffer_master [$driver getInst]]
  set name respace_buffer_$count
  set load_pins [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net [$net getName] -load_pins $load_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name respace_net_$count
  # The buffer and its net take the names given as prefixes
  set new_net [[lindex $far 0] getNet]
  set buffer [[driver_of $new_net] getInst]
  lappend buffers $buffer
  puts [format "top: respace, net %s %.1f ps from %s, %d of its %d loads over the limit, %s %s put at (%.2f, %.2f), those loads now on %s" \
    [$net getName] $slew [[$driver getInst] getName] [llength $far] [expr {[llength $far] + $near}] [$buffer getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$new_net getName]]
  lappend reroute [$net getName] [$new_net getName]
  incr count
}

# Legalize the new buffers among the fixed rest, and fill again
if {$count} {
  remove_fillers
  legalize_changed $masters_before
  fill_rows
  foreach inst $buffers {
    puts "top: respace, [$inst getName] legalized at [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]"
  }
}

# Free the new buffers' pins
# The second session holds every other net's wires, and a held M2 wire over
# a new buffer's pins leaves the router no way in: in top-10 the buffer of
# _03155_ kept two M2 shorts with held nets through 24 iterations. Every
# signal net with a wire on M1 or M2, or a via from them, over a new
# buffer's cell box is routed again with the picked nets. A margin of a
# micron on M1 to M3 took 68 nets there, which kept 18 markers after eight
# iterations. A clock net there stays held, since routing it again would
# move the tree's delays.
set freed {}
if {[llength $buffers]} {
  set boxes {}
  foreach inst $buffers {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set low {M1 M2}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set iterator [odb::new_dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $reroute [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit ""
    odb::dbWirePathItr_begin $iterator $wire
    while {$hit eq "" && [odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $low} continue
        foreach box $boxes {
          lassign $box x0 y0 x1 y1 name
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set hit $name
            break
          }
        }
        if {$hit ne ""} break
      }
    }
    if {$hit eq ""} continue
    if {[$net getSigType] ne "SIGNAL"} {
      puts "top: respace, [$net getSigType] net [$net getName] runs on M1 or M2 over $hit, held"
      continue
    }
    lappend freed [$net getName]
    puts "top: respace, net [$net getName] runs on M1 or M2 over $hit, routed again"
  }
  puts "top: respace, [llength $freed] nets routed again to free the new buffers' pins"
}
set reroute [concat $reroute $freed]

set stream [open $build/respace_nets.txt w]
foreach name $reroute {
  unroute_net $name
  puts $stream $name
}
close $stream

# DEF carries no dont_touch, which the spare gates keep (check_spares.tcl),
# no LOCKED placement (the tap cells', which DEF writes FIRM), and no core
# area, which a database built from it takes from the rows' bounding box
# (for the L that ends at the top channel's rows, 217 um under the core's
# top, and check_outline.tcl then found no elbow): list them for the session
# that builds the final database from DEF
set stream [open $build/respace_keep.txt w]
set core [$block getCoreArea]
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set marked 0
set locked 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $stream "inst [$inst getName]"
    incr marked
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $stream "locked [$inst getName]"
    incr locked
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $stream "net [$net getName]"
    incr marked
  }
}
close $stream
puts "top: respace, $marked dont_touch cells and nets and $locked locked cells listed"
write_def $build/respace.def
puts "top: respace, wrote respace.def with [llength $reroute] nets to route"
