# Top scan enable tree

# Build a buffer tree for scan_en by splitting its loads in four by place,
# until a group holds at most 32. Left to the resizer, the 5,000 loads became
# one chain of about 130 buffers, 6.6 ns from the port to the far slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Find the net below the port buffer
set port_net [[$block findBTerm scan_en] getNet]
set enable_net $port_net
foreach iterm [$port_net getITerms] {
  if {[regexp {^input\d+$} [[$iterm getInst] getName]]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend loads [list $iterm $x $y]
}

proc centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]]
}

proc split_half {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Return a load entry for the buffer that drives the group
proc build_group {loads} {
  set block [ord::get_db_block]
  if {[llength $loads] <= 32} {
    set master $::leaf_master
    set children $loads
  } else {
    set master $::branch_master
    set children {}
    foreach half [split_half $loads] {
      foreach quarter [split_half $half] {
        if {[llength $quarter]} {
          lappend children [build_group $quarter]
        }
      }
    }
  }
  set index [incr ::enable_index]
  set net [odb::dbNet_create $block scan_en_tree_$index]
  set buffer [odb::dbInst_create $block $master scan_en_buffer_$index]
  foreach child $children {
    set iterm [lindex $child 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  lassign [centroid $children] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

set enable_index 0
set root [build_group $loads]
[lindex $root 0] connect $enable_net
puts "top: scan_en tree of $enable_index buffers over [llength $loads] loads"
estimate_parasitics -placement
