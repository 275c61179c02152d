# Top mend stage, first session: START_LOST term on a spare gate
#
# The layout's netlist is the synthesis of the base RTL, whose START_LOST set
# term is start_owned & !core_rst_n. The RTL now sets START_LOST as well for a
# START that completes while the APB copy of the core reset is low, since the
# reset clears that START's request in the stripe handshake. In gates the set
# term is an OA21 whose A1 input is start_owned's QN: a spare AND2 of that QN
# and the decoded START's inverse takes A1's place, so the OA21 sees
# !(start_owned | start). No cell moves, and only metal changes.

set build $::env(TOP_BUILD)
read_db $build/premend.odb
set block [ord::get_db_block]
puts "top: mend, read premend.odb, [llength [$block getInsts]] instances"

# Find a register by its RTL name
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name, expected 1"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Find the OA21 under a register's D whose A1 is start_owned's QN
# Both registers' D pins are a NOR2 of a reset copy and an OA21.
proc set_term {register owned_qn} {
  set nor [driver [pin_net $register D]]
  if {![string match NOR2x* [master_of $nor]]} {
    error "[$register getName]/D is driven by [master_of $nor], not a NOR2"
  }
  set found {}
  foreach pin {A B} {
    set gate [driver [pin_net $nor $pin]]
    if {[string match OA21x* [master_of $gate]] && [pin_net $gate A1] eq $owned_qn} {
      lappend found $gate
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] OA21 gates with start_owned's QN on A1 under [$register getName]/D, expected 1"
  }
  return [lindex $found 0]
}

# Trace the three registers
set owned [find_register u_apb_regs.start_owned]
set lost [find_register u_apb_regs.start_lost]
set request [find_register u_stripe_handshake.start_req]
set owned_qn [pin_net $owned QN]
set lost_term [set_term $lost $owned_qn]
set owned_term [set_term $owned $owned_qn]

# The decoded START's inverse is the owned term's B input, and the request's
# AOI211 reads it on A1: start_req is set by start, start_owned by start
set no_start [pin_net $owned_term B]
set request_gate [driver [pin_net $request D]]
if {![string match AOI211x* [master_of $request_gate]] || [pin_net $request_gate A1] ne $no_start} {
  error "start_req/D is not an AOI211 with [$no_start getName] on A1"
}
puts "top: mend, START_LOST term [$lost_term getName] ([master_of $lost_term]), START inverse [$no_start getName], start_owned QN [$owned_qn getName]"

# Take the nearest free AND2 spare
# A spare is free while its output has no net and every input sits on its
# cluster's tie-low net.
set changed [dict create]
lassign [$lost_term getLocation] x y
set spare ""
set best 1e18
foreach inst [$block getInsts] {
  if {![string match spare_*_and2x2_* [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set free 0 }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      set free 0
    }
  }
  if {!$free} continue
  lassign [$inst getLocation] ix iy
  set distance [expr {hypot($ix - $x, $iy - $y)}]
  if {$distance < $best} {
    set spare $inst
    set best $distance
  }
}
if {$spare eq ""} {
  error "no free AND2 spare"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "top: mend, spare %s (%s), %.1f um from the term" [$spare getName] [master_of $spare] [expr {$best / $dbu}]]

# Rewire, leaving every old and new net as changed
# The spares were placed dont_touch, which odb enforces on every connection.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

$spare setDoNotTouch 0
set term_input [odb::dbNet_create $block u_apb_regs_no_owned_start]
rewire $spare A $owned_qn
rewire $spare B $no_start
rewire $spare Y $term_input
rewire $lost_term A1 $term_input
puts "top: mend, [$lost_term getName]/A1 now [$term_input getName] = AND2([$owned_qn getName], [$no_start getName])"

# Clear the wires of every changed net
set stream [open $build/mend_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  puts $stream $name
}
close $stream
puts "top: mend, [dict size $changed] nets to route: [join [lsort [dict keys $changed]] {, }]"

# List what DEF leaves out: dont_touch marks, LOCKED cells and the core area
set stream [open $build/mend_keep.txt w]
set core [$block getCoreArea]
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $stream "inst [$inst getName]"
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $stream "locked [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $stream "net [$net getName]"
  }
}
close $stream
write_def $build/mend.def
puts "top: mend, wrote mend.def"
