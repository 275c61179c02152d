# Top scan enable tree

# Build a buffer tree for scan_en in each clock region, splitting its loads
# in four by place until a group holds at most 32, and drive the regions'
# trees from the port buffer. Left to the resizer, the 5,000 loads became one
# chain of about 130 buffers, 6.6 ns from the port to the far slice, and
# groups across two channels left their buffers over a slice.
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

find_regions
set region_loads {}
foreach load $loads {
  dict lappend region_loads [region_of [microns [lindex $load 1]] [microns [lindex $load 2]]] $load
}
set enable_index 0
dict for {name group} $region_loads {
  set root [build_group $group]
  [lindex $root 0] connect $enable_net
}
puts "top: scan_en trees of $enable_index buffers over [llength $loads] loads in [dict size $region_loads] regions"
estimate_parasitics -placement
