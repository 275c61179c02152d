# B0 respin provisions check

set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/epd_slice"}]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set libs_file [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : "$build/synth.libs"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/flow/sdc/epd_slice_func.sdc"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/final.spef"}]
set margin 120.0
set lanes 16
set lane_bits 20
set failures 0

proc fail {message} {
  puts "check_b0: FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "check_b0: ok: $message"
}

proc finish {} {
  if {$::failures} {
    puts "check_b0: FAIL ($::failures)"
    exit 1
  }
  puts "check_b0: PASS"
  exit 0
}

# Check the inputs
foreach file [list $db_file $libs_file $sdc_file] {
  if {![file exists $file]} {
    fail "missing $file"
    finish
  }
}
if {$spef_file ne "" && ![file exists $spef_file]} {
  fail "missing $spef_file (set CHECK_SPEF to an empty string to estimate from placement)"
  finish
}
if {[file extension $db_file] ne ".odb"} {
  fail "$db_file is not an .odb database"
  finish
}

# Load the slice at the slow corner the way the flow does
# read_slice frees scan_en for the flow's repair, so case analysis goes back
# on here to time the func mode as sign-off does.
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set ::env(SLICE_BUILD) [file dirname $db_file]
set ::env(SLICE_LIBS) $libs_file
set ::env(SLICE_SDC) $sdc_file
source $root/flow/scripts/load.tcl
read_slice [file rootname [file tail $db_file]]
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
if {[$block getName] ne "epd_slice"} {
  fail "$db_file holds [$block getName], not epd_slice"
  finish
}

# Find the one rounding register and its driver
set round_half {}
foreach inst [$block getInsts] {
  if {[string match u_projection.round_half* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend round_half $inst
  }
}
if {[llength $round_half] != 1} {
  fail "[llength $round_half] registers match u_projection.round_half*, expected 1"
  finish
}
set round_half [lindex $round_half 0]
set data [$round_half findITerm D]
set source ""
if {$data ne "NULL" && [$data getNet] ne "NULL"} {
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getMaster]
    }
  }
}
if {$source eq "" || [string match TIE* [$source getName]]} {
  fail "[$round_half getName] is not live, its D is [expr {$source eq "" ? "undriven" : "tied"}]"
} else {
  pass "[$round_half getName] is live, D driven by [$source getName]"
}

# Map the accumulators to lanes
# A netlist from before register arrays were kept as single flops merged the
# lanes into wider words, as in sum_q[1][159]. The lane is then the word's
# 20-bit field, counted across the words.
set accumulators {}
set widest 0
foreach inst [$block getInsts] {
  if {[regexp {^u_projection\.sum_q\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> word bit]} {
    lappend accumulators [list $inst $word $bit]
    set widest [expr {max($widest, $bit + 1)}]
  }
}
if {$widest == 0 || $widest % $lane_bits} {
  fail "[llength $accumulators] u_projection.sum_q registers, words of $widest bits are not whole lanes"
  finish
}
set per_word [expr {$widest / $lane_bits}]
set lane_of {}
foreach entry $accumulators {
  lassign $entry inst word bit
  dict set lane_of [$inst getName] [expr {$word * $per_word + $bit / $lane_bits}]
}
set found_lanes [lsort -integer -unique [dict values $lane_of]]
if {[llength $accumulators] != $lanes * $lane_bits || [llength $found_lanes] != $lanes} {
  fail "[llength $accumulators] u_projection.sum_q registers in [llength $found_lanes] lanes, expected $lanes lanes of $lane_bits"
  finish
}

# Trace the fan-out cone through combinational cells to register D pins
set nets {}
foreach iterm [$round_half getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
}
set seen [dict create]
set reached [dict create]
set cells 0
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $lane_of [$inst getName]]} {
        dict set reached [$inst getName] [dict get $lane_of [$inst getName]]
      }
      continue
    }
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    incr cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set reached_lanes [lsort -integer -unique [dict values $reached]]
set missing [lmap lane $found_lanes {expr {$lane in $reached_lanes ? [continue] : $lane}}]
set message [format "round_half reaches %d of %d requantizer lanes (%d accumulator D pins through %d cells)" \
  [llength $reached_lanes] $lanes [dict size $reached] $cells]
if {[llength $missing]} {
  fail "$message, not lanes [join $missing {, }]"
} else {
  pass $message
}

# Read parasitics and set the clock
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "check_b0: parasitics from $spef_file"
} else {
  estimate_parasitics -placement
  puts "check_b0: no SPEF given, parasitics estimated from placement"
}
set clock_net [[$block findBTerm core_clk] getNet]
set on_root 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    incr on_root
  }
}
if {$on_root == 0} {
  set_propagated_clock [all_clocks]
  puts "check_b0: clock propagated through its tree"
} else {
  puts "check_b0: no clock tree ($on_root registers on the core_clk port), ideal clock"
}

# Find the worst setup (or, with min, hold) path of a group as
# {slack startpoint endpoint}
proc worst {direction pins {delay max}} {
  set ends [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set result {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![llength $result] || $slack < [lindex $result 0]} {
      set result [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $result
}

# Collect the respin registers
set exponent_inputs [get_pins -quiet {u_softmax.exponent_q*/D}]
set address_inputs [get_pins -quiet {u_softmax.table_address*/D}]
set address_clocks [get_pins -quiet {u_softmax.table_address*/CLK}]
set respin_clocks [get_pins -quiet {u_softmax.exponent_q*/CLK u_softmax.table_address*/CLK}]
foreach {name pins} [list "exponent register inputs" $exponent_inputs "table address inputs" $address_inputs \
    "table address clocks" $address_clocks] {
  if {![llength $pins]} {
    fail "no $name found"
    finish
  }
}
puts "check_b0: [llength $exponent_inputs] exponent and [llength $address_inputs] table address registers"
set groups [list \
  "into the exponent registers" -to $exponent_inputs \
  "into the table address registers" -to $address_inputs \
  "from the table address registers" -from $address_clocks]

# Record the slack under the respin margin of the constraints
set constrained {}
set constrained_hold {}
foreach {name direction pins} $groups {
  dict set constrained $name [worst $direction $pins]
  if {$direction eq "-to"} {
    dict set constrained_hold $name [worst $direction $pins min]
  }
}

# Take the respin margin off so that only the clock's own uncertainty applies
# An uncertainty set on a pin takes the place of the clock's there, so both
# the setup and the hold values come off the pins.
unset_clock_uncertainty $respin_clocks

# The respin margin is for setup alone: the hold uncertainty at the respin
# registers must be the clock's, so their hold slack does not move
foreach {name direction pins} $groups {
  if {$direction ne "-to"} continue
  set before [dict get $constrained_hold $name]
  set after [worst $direction $pins min]
  if {![llength $before] || ![llength $after]} {
    fail "no timed hold path $name"
    continue
  }
  set shift [expr {[lindex $before 0] - [lindex $after 0]}]
  set message [format "hold slack %s %.1f ps at SS under the constraints, %.1f ps with the clock's own uncertainty" \
    $name [lindex $before 0] [lindex $after 0]]
  if {abs($shift) > 0.05} {
    fail "$message: the constraints' hold uncertainty at the respin registers is not the clock's"
  } else {
    pass $message
  }
}

# Judge the setup slack under the clock's own uncertainty
foreach {name direction pins} $groups {
  set result [worst $direction $pins]
  if {![llength $result]} {
    fail "no timed path $name"
    continue
  }
  lassign $result slack start end
  set message [format "worst setup slack %s %.1f ps at SS, %s to %s" $name $slack $start $end]
  if {$slack < $margin} {
    fail [format "%s, below %.0f ps" $message $margin]
  } else {
    pass $message
  }

  # Confirm that the removed margin was 120 ps
  if {$direction eq "-to"} {
    set shift [expr {$slack - [lindex [dict get $constrained $name] 0]}]
    if {abs($shift - $margin) > 0.5} {
      fail [format "removing the constraints' respin margin moved the slack %s by %.1f ps, not %.0f ps" $name $shift $margin]
    }
  }
}

finish
