# Spare cell check

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "epd_slice"}]
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/$level"}]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set failures 0

proc fail {message} {
  puts "check_spares: FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "check_spares: ok: $message"
}

proc finish {} {
  if {$::failures} {
    puts "check_spares: FAIL ($::failures)"
    exit 1
  }
  puts "check_spares: PASS"
  exit 0
}

proc physical_only {master} {
  return [expr {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]] ||
    [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc kind {inst} {
  return [regsub {x[0-9p]+(f)?_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Find the driver of a net as {port bterm}, {cell iterm} or {}
proc driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back from a net through repeaters, returning the first other source
# The scan_en tree of the top is a daisy chain of about 70 buffers.
proc source_of {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set found [driver $net]
    if {![llength $found]} {
      return {none}
    }
    lassign $found type object
    if {$type eq "port"} {
      return [list port [$object getName]]
    }
    set inst [$object getInst]
    if {![repeater $inst]} {
      return [list cell $object]
    }
    set net [[signal_input $inst] getNet]
  }
  return {none}
}

# Walk forward from a net through repeaters, returning the scan inputs and ports reached
# A flop without a scan input is a retiming stage in front of a scan_out port,
# so the walk goes on through it.
proc scan_loads {net} {
  set nets [list $net]
  set reached {}
  for {set i 0} {$i < [llength $nets] && $i < 1000} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set retiming [expr {[[$inst getMaster] findMTerm SI] eq "NULL" && [[$iterm getMTerm] getName] eq "D"}]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend reached "[$inst getName]/SI"
      } elseif {[repeater $inst] || ([[$inst getMaster] isSequential] && $retiming)} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Open the database
if {$level ni {epd_slice epd}} {
  fail "CHECK_LEVEL is $level, not epd_slice or epd"
  finish
}
if {![file exists $db_file]} {
  fail "missing $db_file"
  finish
}
set db [odb::dbDatabase_create]
odb::read_db $db $db_file
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "check_spares: read $db_file, [llength [$block getInsts]] instances"
if {[$block getName] ne $level} {
  fail "$db_file holds [$block getName], not $level"
  finish
}

# Collect the clusters
set clusters {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {![dict size $clusters]} {
  fail "no spare clusters (no instance named spare_<n>_*)"
  finish
}
puts "check_spares: [dict size $clusters] clusters, [llength [concat {*}[dict values $clusters]]] spare cells"

# Measure the spare share
# The denominator is every standard cell that carries logic, spares included.
# Fill, taps and decaps are left out, because they only fill the rows and their
# area follows the utilization rather than the design.
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set logic_area [expr {$logic_area + [master_area $master]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area $master]}]
  }
}
set share [expr {100.0 * $spare_area / $logic_area}]
set message [format "spares take %.1f um2 of %.0f um2 of logic cells, %.2f%%" $spare_area $logic_area $share]
if {$share < 2.0 || $share > 3.0} {
  fail "$message, not 2 to 3%"
} else {
  pass $message
}

# Check the cluster contents
set gates {NAND2 NOR2 AND2 OR2 AOI22 OAI22 XOR2 XNOR2 INV}
set short {}
set used {}
set untied 0
set loose 0
dict for {cluster members} $clusters {
  set kinds [lmap inst $members {kind $inst}]
  set missing [lmap gate $gates {expr {$gate in $kinds ? [continue] : $gate}}]
  if {"TIEHI" ni $kinds && "TIELO" ni $kinds} {
    lappend missing TIE
  }
  set flops [lsearch -all -inline -glob [lmap inst $members {[$inst getMaster] getName}] SDFHx1_*]
  if {[llength $flops] != 2} {
    lappend missing "two SDFHx1 (has [llength $flops])"
  }
  if {[llength $missing]} {
    dict set short $cluster $missing
  }

  # Check gate ties and dont_touch
  # A spare whose output drives a net is in use by an ECO and left out.
  foreach inst $members {
    if {[[$inst getMaster] isSequential] || [string match TIE* [kind $inst]]} continue
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend used [$inst getName]
      continue
    }
    if {![$inst isDoNotTouch]} {
      incr loose
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set found [driver [$iterm getNet]]
      if {[lindex $found 0] ne "cell" || ![string match TIE* [kind [[lindex $found 1] getInst]]]} {
        incr untied
      }
    }
  }
}
if {[dict size $short]} {
  set first [lindex [dict keys $short] 0]
  fail "[dict size $short] of [dict size $clusters] clusters lack spare types, cluster $first has no [join [dict get $short $first] {, }]"
} else {
  pass "every cluster holds [join $gates {, }], a tie cell and two SDFHx1"
}
if {$untied || $loose} {
  fail "$untied spare gate inputs not on a tie cell, $loose spare gates not dont_touch"
} else {
  pass "spare gate inputs tied and gates dont_touch, [llength $used] gates in use[expr {[llength $used] ? " ([join $used {, }])" : ""}]"
}

# Find the cluster centres
set centres {}
set spread 0.0
dict for {cluster members} $clusters {
  set points [lmap inst $members {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  foreach point $points {
    set spread [expr {max($spread, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  lappend centres [list $x $y]
}
puts [format "check_spares: cluster members lie up to %.1f um from their cluster's centre" $spread]

# Index the rows and macros
# Only points where a cell can stand need a spare, so a point counts if it lies
# in a row and off every macro. This leaves out the macros' halos and, at the
# top, the 0.324 um slivers between abutted slices, which have no rows.
set bands {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend bands [microns [$box yMin]] [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
if {![dict size $bands]} {
  fail "no rows in $db_file"
  finish
}
set band_bottoms [lsort -real [dict keys $bands]]
set macro_boxes [lmap inst $macros {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]

proc in_row {x y} {
  set index [lsearch -real -sorted -bisect $::band_bottoms $y]
  if {$index < 0} {
    return 0
  }
  foreach segment [dict get $::bands [lindex $::band_bottoms $index]] {
    lassign $segment x0 x1 y1
    if {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6 && $y <= $y1 + 1e-6} {
      return 1
    }
  }
  return 0
}

# Sample the core on a raster of at most 2 um
set core [$block getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
set columns [expr {int(ceil(($right - $left) / 2.0))}]
set rows [expr {int(ceil(($top - $bottom) / 2.0))}]
set worst 0.0
set worst_point {}
set sampled 0
for {set i 0} {$i <= $columns} {incr i} {
  set x [expr {$left + ($right - $left) * $i / $columns}]
  for {set j 0} {$j <= $rows} {incr j} {
    set y [expr {$bottom + ($top - $bottom) * $j / $rows}]
    if {![in_row $x $y]} continue
    set covered 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6 && $y >= $y0 - 1e-6 && $y <= $y1 + 1e-6} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    incr sampled
    set nearest 1e18
    foreach centre $centres {
      set nearest [expr {min($nearest, ($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
set worst [expr {sqrt($worst)}]
puts [format "check_spares: %d points sampled in the rows on a %.2f x %.2f um raster, %d macros left out" \
  $sampled [expr {($right - $left) / $columns}] [expr {($top - $bottom) / $rows}] [llength $macros]]
if {$sampled == 0} {
  fail "no core point sampled"
} elseif {$worst > 30.0} {
  fail [format "core point (%.1f, %.1f) lies %.1f um from the nearest spare cluster, more than 30 um" {*}$worst_point $worst]
} else {
  pass [format "every core point within %.1f um of a spare cluster, worst at (%.1f, %.1f)" $worst {*}$worst_point]
}

# Trace the clock and scan pins of each spare flop
set flops 0
set problems {}
dict for {cluster members} $clusters {
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} continue
    incr flops
    set name [$inst getName]

    # Check that the clock pin is on a tree leaf
    set net [pin_net $inst CLK]
    set found [driver $net]
    if {![llength $found]} {
      dict lappend problems clock "$name/CLK floating"
    } elseif {[lindex $found 0] eq "port"} {
      dict lappend problems clock "$name/CLK on the port net [[lindex $found 1] getName], no clock tree"
    } elseif {![repeater [[lindex $found 1] getInst]]} {
      dict lappend problems clock "$name/CLK driven by [[[[lindex $found 1] getInst] getMaster] getName], not a clock buffer"
    } else {
      set root [source_of [[signal_input [[lindex $found 1] getInst]] getNet]]
      if {$root ne {port core_clk}} {
        dict lappend problems clock "$name/CLK tree does not start at core_clk"
      }
    }

    # Trace scan enable to scan_en
    if {[source_of [pin_net $inst SE]] ne {port scan_en}} {
      dict lappend problems enable "$name/SE not on scan_en"
    }

    # Trace the scan input back to a flop or scan_in
    set source [source_of [pin_net $inst SI]]
    if {[lindex $source 0] eq "port"} {
      if {![string match scan_in* [lindex $source 1]]} {
        dict lappend problems chain "$name/SI from port [lindex $source 1]"
      }
    } elseif {[lindex $source 0] eq "cell"} {
      set driver_inst [[lindex $source 1] getInst]
      if {![[$driver_inst getMaster] isSequential]} {
        dict lappend problems chain "$name/SI driven by [[$driver_inst getMaster] getName] [$driver_inst getName]"
      }
    } else {
      dict lappend problems chain "$name/SI floating"
    }

    # Trace the scan output to the next scan input or scan_out
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set reached {}
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set reached [scan_loads [$output getNet]]
    }
    set next [lsearch -all -inline -regexp $reached {/SI$|^scan_out}]
    if {[llength $next] != 1} {
      dict lappend problems chain "$name output reaches [llength $next] scan inputs or scan_out ports"
    }
  }
}
set checks {clock "on clock-tree leaves" enable "on scan_en" chain "stitched into a chain"}
dict for {item text} $checks {
  if {[dict exists $problems $item]} {
    set list [dict get $problems $item]
    fail "[llength $list] of $flops spare flop pins not $text, first [lindex $list 0]"
  } elseif {$flops} {
    pass "all $flops spare flops $text"
  }
}
if {$flops == 0} {
  fail "the clusters hold no flop, and the specification asks for two SDFHx1 in each"
}

finish
