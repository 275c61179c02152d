# Flat timing across the slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set development [expr {[info exists ::env(FLAT_ALLOW_NO_TOP_SPEF)] && $::env(FLAT_ALLOW_NO_TOP_SPEF) eq "1"}]
set failures {}
set started [clock seconds]
file mkdir $reports

# Slice to stage window, ps
# Mean slice register arrival minus mean stage register arrival, as the
# specification derives it from the slice views at each corner.
set skew_window {SS {-249 626} FF {-28 82}}

proc say {text} {
  puts "flat_timing: $::mode $::corner $text"
}

proc progress {text} {
  puts "flat: $::mode $::corner [expr {[clock seconds] - $::started}] s, $text"
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL $text"
}

proc stop {text} {
  say "FAIL $text"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Run a body with the report output caught in a variable
# with_output_to_variable drops the body's errors, so this one passes them on.
proc capture {name body} {
  upvar 1 $name text
  sta::redirect_string_begin
  catch {uplevel 1 $body} result options
  set text [sta::redirect_string_end]
  return -options $options $result
}

proc warnings {text} {
  return [regexp -all -line {^Warning} $text]
}

proc write_report {name text} {
  set stream [open [file join $::reports $name] w]
  puts -nonewline $stream $text
  close $stream
}

proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "missing $what: $path"
  }
}

# Walk a clock's network from its sources to the register clock pins
proc clock_tree_pins {clock} {
  set queue [get_property $clock sources]
  set seen [dict create]
  foreach pin $queue {
    dict set seen $pin 1
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    if {[get_property $pin is_register_clock]} continue
    foreach edge [get_timing_edges -from $pin] {
      set next [get_property $edge to_pin]
      if {![dict exists $seen $next] && [sta::is_clock $next]} {
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  return $queue
}

# Keep the tightest clock-path slew limit the SDC sets on each clock
proc note_slew_limit {command operation} {
  set words [lrange $command 1 end]
  if {"-clock_path" ni $words} return
  set values [lsearch -all -inline -not -glob $words -*]
  lassign $values limit objects
  set clocks [lmap object $objects {
    expr {[catch {get_name $object} name] ? [continue] : $name}
  }]
  if {![llength $clocks]} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
  }
  foreach clock $clocks {
    if {![dict exists $::clock_slew_limits $clock] || $limit < [dict get $::clock_slew_limits $clock]} {
      dict set ::clock_slew_limits $clock $limit
    }
  }
}

# Follow a net through top buffers and inverters to the top registers on it
# Back gives the registers that drive the net, forward those it drives, each
# with the library pin reached. Slice cells end the walk.
proc top_registers_on {net direction} {
  set found [dict create]
  set queue [list $net]
  set seen [dict create $net 1]
  set side [expr {$direction eq "back" ? "input" : "output"}]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    set ends [expr {$direction eq "back" ? [sta::net_driver_pins $net] : [sta::net_load_pins $net]}]
    foreach pin $ends {
      set cell [$pin instance]
      set name [get_full_name $cell]
      if {[string match u_slice_*/* $name]} continue
      if {[dict exists $::top_registers $name]} {
        if {$direction eq "back" || ![get_property $pin is_register_clock]} {
          dict set found $name [get_property $pin lib_pin_name]
        }
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach next [get_pins -of_objects $cell -filter "direction==$side"] {
          set next_net [$next net]
          if {$next_net ne "NULL" && ![dict exists $seen $next_net]} {
            dict set seen $next_net 1
            lappend queue $next_net
          }
        }
      }
    }
  }
  return $found
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no late arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc mean {values} {
  if {![llength $values]} {
    error "mean of no values"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc read_lines {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return $lines
}

if {[catch {
  progress "start[expr {$development ? ", development inputs" : ""}]"

  # Check the inputs
  set slice_netlist $::env(FLAT_SLICE_OUT)/layout/final.v
  set top_netlist $::env(FLAT_TOP_OUT)/layout/final.v
  set slice_spef $::env(FLAT_SLICE_OUT)/parasitics/$corner.spef
  set top_spef $::env(FLAT_TOP_OUT)/parasitics/$corner.spef
  set sdc_files [list $::env(FLAT_SDC)]
  if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    lappend sdc_files $::env(FLAT_EXTRA_SDC)
  }
  need_file $::env(FLAT_LIBS) "slow Liberty list"
  need_file $slice_netlist "slice netlist"
  need_file $top_netlist "top netlist"
  need_file $slice_spef "slice SPEF"
  foreach sdc $sdc_files {
    need_file $sdc "SDC"
  }
  if {[file exists $top_spef]} {
    need_file $top_spef "top SPEF"
  } elseif {$development} {
    say "WARNING no top SPEF ($top_spef), top nets carry no wire parasitics"
    set top_spef ""
  } else {
    stop "missing top SPEF: $top_spef"
  }

  # Read the corner's Liberty
  # The list names the slow files, and every other corner swaps the process
  # tag. The fakerams have one typical view, which every corner reads.
  suppress_msg 1212
  set typical_only {}
  set slow_entries 0
  foreach library [read_lines $::env(FLAT_LIBS)] {
    set library [string trim $library]
    if {$library eq ""} continue
    if {[string match *_SS_* $library]} {
      incr slow_entries
      set library [string map [list _SS_ _${corner}_] $library]
    } else {
      lappend typical_only [file tail $library]
    }
    need_file $library "Liberty"
    read_liberty $library
  }
  if {$slow_entries == 0} {
    stop "no _SS_ file in $::env(FLAT_LIBS)"
  }
  progress "read [expr {$slow_entries + [llength $typical_only]}] Liberty files, typical only: [join $typical_only {, }]"
  if {[llength [get_lib_cells -quiet */epd_slice]]} {
    stop "a Liberty view of epd_slice was read, so the slice would not be flat"
  }

  # Link the top over the slice netlist
  read_verilog $slice_netlist
  read_verilog $top_netlist
  capture link_text {
    set linked [link_design -no_black_boxes epd]
  }
  write_report link.log $link_text
  if {!$linked} {
    stop "link_design failed, see link.log"
  }
  if {[warnings $link_text]} {
    fail "[warnings $link_text] warnings while linking, see link.log"
  }
  set slices [get_cells -quiet u_slice_*]
  set hierarchical 0
  foreach slice $slices {
    if {[get_property $slice is_hierarchical] && [get_property $slice ref_name] eq "epd_slice"} {
      incr hierarchical
    }
  }
  if {[llength $slices] != 8 || $hierarchical != 8} {
    stop "expected 8 hierarchical epd_slice instances u_slice_*, found [llength $slices] ($hierarchical hierarchical)"
  }
  progress "linked epd, [sta::network_leaf_instance_count] leaf instances, 8 slices as modules"

  # Read the parasitics, the top's first
  # A top SPEF read after the slices' would replace the networks that cross
  # the slice ports, and the slice nodes on them would be lost. No -reduce
  # either, because a net that reaches several slices is whole only after
  # the last slice's SPEF.
  capture spef_text {
    if {$top_spef ne ""} {
      read_spef $top_spef
    }
    foreach slice [lsort [lmap slice $slices {get_full_name $slice}]] {
      read_spef -path $slice $slice_spef
    }
  }
  write_report spef.log $spef_text
  if {[warnings $spef_text]} {
    fail "[warnings $spef_text] warnings while reading SPEF, see spef.log"
  }
  progress "read SPEF: [expr {$top_spef eq "" ? "none for the top" : $top_spef}], $slice_spef for each slice"

  # Record clock-path slew limits as the SDC sets them
  set clock_slew_limits [dict create]
  trace add execution set_max_transition enter note_slew_limit

  # Read the mode's constraints
  # The SDC measures the mean clock arrival once the tree is built. The top
  # has no tree in development, so its ports are timed against the ideal clock.
  set ::clock_tree_built [expr {!$development}]
  capture sdc_text {
    foreach sdc $sdc_files {
      read_sdc $sdc
    }
  }
  write_report sdc.log $sdc_text
  if {[warnings $sdc_text]} {
    fail "[warnings $sdc_text] warnings while reading the SDC, see sdc.log"
  }
  progress "read [join $sdc_files {, }]"
  set_propagated_clock [all_clocks]

  # Hold the top's clock nets ideal in development
  # Without the top tree each clock port drives thousands of pins through the
  # SDC's driving cell. Zero wire delay and slew at every load of the port's
  # net keeps the top ideal while the slices' trees stay real.
  set ideal_sources {}
  if {$development} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend ideal_sources $source
        set loads [lmap edge [get_timing_edges -from $source] {get_property $edge to_pin}]
        set cells 0
        foreach load $loads {
          set_assigned_delay -net -from $source -to $load 0
          set_assigned_transition 0 $load
          if {![get_property $load is_register_clock]} {
            incr cells
          }
        }
        say "WARNING [get_name $clock] is ideal at the top, [llength $loads] loads of [get_full_name $source] held at zero delay and slew, $cells of them not register clock pins"
      }
    }
  }

  # Report setup and hold
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      fail "no $check path found"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    say "$check wns [ps $worst] ps tns [ps $total] ps failing $failing worst $start -> $end"
    if {$worst < 0} {
      fail "$check slack [ps $worst] ps at $failing endpoints"
    }
    capture text {
      report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 2
    }
    write_report $check.rpt $text
    capture text {
      report_checks -path_delay $side -group_path_count 1000 -slack_max 0 -format end
    }
    write_report ${check}_failing.rpt $text
  }

  progress "timed setup and hold"

  # Time scan_en to every scan flop
  # In the shift mode scan_en is a timed input, so every SE pin, in the slices
  # and at the top, must end a scan_en path within the port's budget. An SE
  # pin held by case analysis carries no path and fails here.
  if {$mode eq "shift"} {
    set enable_port [get_ports -quiet scan_en]
    set first_path [lindex [find_timing_paths -from $enable_port -path_delay max] 0]
    if {![llength $enable_port] || $first_path eq ""} {
      fail "scan_enable no timed path from scan_en"
    } else {
      set port_arrival [get_property [lindex [get_property $first_path points] 0] arrival]
      set enable_pins 0
      set untimed {}
      set worst ""
      set enable_lines {}
      set insertion [dict create]
      foreach cell [all_registers -cells] {
        set pin [get_pins -quiet [get_full_name $cell]/SE]
        if {![llength $pin]} continue
        incr enable_pins
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e20} {
          lappend untimed [get_full_name $pin]
          continue
        }
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $port_arrival}]
        set level [expr {[regexp {^(u_slice_\d+)/} [get_full_name $pin] -> slice] ? $slice : "top"}]
        dict lappend insertion $level $arrival
        lappend enable_lines [list $slack $arrival [get_full_name $pin]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name $pin]]
        }
      }
      set report_lines [list [format "%10s %10s  %s" slack insertion pin]]
      foreach entry [lrange [lsort -real -index 0 $enable_lines] 0 49] {
        lappend report_lines [format "%10.2f %10.2f  %s" {*}$entry]
      }
      foreach pin $untimed {
        lappend report_lines [format "%10s %10s  %s" untimed - $pin]
      }
      foreach level [lsort -dictionary [dict keys $insertion]] {
        set values [dict get $insertion $level]
        say [format "info scan_enable %s insertion %.1f to %.1f ps at %d SE pins" $level \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
      }
      write_report scan_enable.rpt "[join $report_lines \n]\n"
      if {!$enable_pins} {
        fail "scan_enable found no scan flop"
      } elseif {$worst eq ""} {
        fail "scan_enable reaches none of $enable_pins SE pins"
      } else {
        say [format "scan_enable %d of %d SE pins timed, worst slack %.2f ps at %s" \
          [expr {$enable_pins - [llength $untimed]}] $enable_pins {*}$worst]
        if {[llength $untimed]} {
          fail "scan_enable [llength $untimed] of $enable_pins SE pins carry no scan_en path, see scan_enable.rpt"
        }
        if {[lindex $worst 0] < 0} {
          fail [format "scan_enable slack %.2f ps at %s" {*}$worst]
        }
      }
    }
    progress "timed scan_en"
  }

  # Report latency and skew per clock
  # report_clock_latency covers every register clock pin, the slices'
  # registers and SRAM clock pins included, from both edges of the source.
  capture latency_text {
    report_clock_latency -digits 2
  }
  capture skew_text {
    report_clock_skew -setup -digits 2
    report_clock_skew -hold -digits 2
  }
  write_report clock.rpt "$latency_text\n$skew_text"
  set latency {}
  set clock ""
  set section ""
  foreach line [split $latency_text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set section ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set section "$from-$to"
    } elseif {[regexp {^(\s*)(-?[\d.]+)\s+network latency (\S+)$} $line -> lead value pin]} {
      dict set latency $clock $section [expr {[string length $lead] >= 8 ? "max_pin" : "min_pin"}] $pin
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> low high]} {
      dict set latency $clock $section min $low
      dict set latency $clock $section max $high
    } elseif {[regexp {^\s+(-?[\d.]+)\s+skew$} $line -> value]} {
      dict set latency $clock $section skew $value
    }
  }
  set skew {}
  foreach line [split $skew_text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(setup|hold) skew$} $line -> value check]} {
      dict set skew $clock $check $value
    }
  }
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {![dict exists $latency $clock rise-rise max] || ![dict exists $latency $clock rise-rise skew]} {
      fail "clock latency report for $clock not parsed, see clock.rpt"
      continue
    }
    set rise [dict get $latency $clock rise-rise]
    foreach key {min_pin max_pin} {
      if {![dict exists $rise $key]} {
        dict set rise $key ?
      }
    }
    foreach check {setup hold} {
      if {![dict exists $skew $clock $check]} {
        fail "$check skew report for $clock not parsed, see clock.rpt"
        dict set skew $clock $check ?
      }
    }
    say [format "info clock %s latency %s ps at %s to %s ps at %s, skew %s ps, report_clock_skew setup %s ps hold %s ps" \
      $clock [dict get $rise min] [dict get $rise min_pin] [dict get $rise max] [dict get $rise max_pin] \
      [dict get $rise skew] [dict get $skew $clock setup] [dict get $skew $clock hold]]
  }

  # Find each slice's stage registers
  # These are the top registers whose output reaches a slice input, or whose
  # data input is reached from a slice output, through buffers and inverters.
  set top_registers [dict create]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match u_slice_*/* $name]} {
      dict set top_registers $name $cell
    }
  }
  set stages [dict create]
  set stage_counts [dict create]
  set stage_lines {}
  foreach slice [lsort -dictionary [lmap slice $slices {get_full_name $slice}]] {
    set feeding [dict create]
    set fed [dict create]
    foreach pin [get_pins $slice/*] {
      set net [$pin net]
      if {$net eq "NULL"} continue
      switch [get_property $pin direction] {
        input {
          set feeding [dict merge $feeding [top_registers_on $net back]]
        }
        output {
          set fed [dict merge $fed [top_registers_on $net forward]]
        }
      }
    }
    dict set stages $slice [dict keys [dict merge $feeding $fed]]
    dict set stage_counts $slice "[dict size $feeding] feeding, [dict size $fed] fed"
  }

  # Measure the late arrival at slice and stage registers
  set macros [lmap cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {get_full_name $cell}]
  set slice_arrivals [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(u_slice_\d+)/(.*)/[^/]+$} $name -> slice cell]} continue
    if {"$slice/$cell" in $macros} continue
    dict lappend slice_arrivals $slice [late_arrival $pin]
  }
  if {$development} {
    say "WARNING skew_budget not judged, the top clock is ideal in development"
  }
  set judged [expr {!$development}]
  if {[dict exists $skew_window $corner]} {
    lassign [dict get $skew_window $corner] low high
    set window [format "%+g to %+g ps" $low $high]
  } else {
    fail "skew_budget has no window for $corner"
    set window "none"
    set judged 0
  }
  set stage_means [dict create]
  dict for {slice registers} $stages {
    if {![llength $registers]} {
      fail "skew_budget $slice has no stage registers"
      continue
    }
    if {![dict exists $slice_arrivals $slice]} {
      fail "skew_budget $slice has no register clock pins on core_clk"
      continue
    }
    set arrivals {}
    foreach name $registers {
      set pin [get_pins -of_objects [dict get $top_registers $name] -filter is_register_clock]
      set arrival [late_arrival $pin]
      lappend arrivals $arrival
      lappend stage_lines [format "%-10s %8.2f %-24s %s" $slice $arrival \
        [get_property [dict get $top_registers $name] ref_name] $name]
    }
    set stage_mean [mean $arrivals]
    dict set stage_means $slice $stage_mean
    set slice_mean [mean [dict get $slice_arrivals $slice]]
    set entry [mean [lmap pin [sta::net_load_pins [[get_pins $slice/core_clk] net]] {
      expr {[string match $slice/* [get_full_name $pin]] ? [late_arrival $pin] : [continue]}
    }]]
    set difference [expr {$slice_mean - $stage_mean}]
    say [format "skew_budget %s D %+.1f ps, window %s, stage registers %d (%s) at %.1f ps, slice registers %d at %.1f ps, slice insertion %.1f ps" \
      $slice $difference $window [llength $registers] [dict get $stage_counts $slice] $stage_mean \
      [llength [dict get $slice_arrivals $slice]] $slice_mean [expr {$slice_mean - $entry}]]
    if {$judged && ($difference < $low || $difference > $high)} {
      fail [format "skew_budget %s D %+.1f ps outside %s" $slice $difference $window]
    }
  }

  # Compare the stages of neighbouring regions
  # Two regions are neighbours where a stage register of one drives the D pin
  # of a stage register of the other. Scan stitching through SI is left out.
  set owner [dict create]
  dict for {slice registers} $stages {
    foreach name $registers {
      dict set owner $name $slice
    }
  }
  set links [dict create]
  dict for {slice registers} $stages {
    foreach name $registers {
      set output [get_pins -of_objects [dict get $top_registers $name] -filter "direction==output"]
      dict for {load pin} [top_registers_on [$output net] forward] {
        if {$pin eq "D" && [dict exists $owner $load] && [dict get $owner $load] ne $slice} {
          dict incr links "$slice [dict get $owner $load]"
        }
      }
    }
  }
  if {![dict size $links]} {
    say "info stage_spread no neighbouring regions found"
  }
  dict for {pair count} $links {
    lassign $pair from to
    if {![dict exists $stage_means $from] || ![dict exists $stage_means $to]} continue
    set difference [expr {[dict get $stage_means $to] - [dict get $stage_means $from]}]
    say [format "info stage_spread %s to %s, %d paths, stage means %.1f and %.1f ps, difference %+.1f ps" \
      $from $to $count [dict get $stage_means $from] [dict get $stage_means $to] $difference]
  }
  write_report skew_budget.rpt "[join $stage_lines \n]\n"

  progress "measured the slice to stage skew"

  # Check the clock pin slews along every tree
  # In development the top's clock ports keep the SDC's driving cell on an
  # ideal net, so their own slew says nothing and is left out.
  set slew_lines {}
  set sinks [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [expr {[dict exists $clock_slew_limits $name] ? [dict get $clock_slew_limits $name] : ""}]
    set tree [clock_tree_pins $clock]
    set slews {}
    foreach pin $tree {
      if {[get_property $pin is_register_clock]} {
        dict set sinks $pin 1
      }
      if {$pin in $ideal_sources} continue
      lappend slews [list [get_property $pin slew_max] $pin]
    }
    if {![llength $slews]} {
      fail "clock_slew $name has no clock pins"
      continue
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach entry $slews {
      lassign $entry slew pin
      if {$limit eq "" || $slew <= $limit} break
      incr over
      lappend slew_lines [format "%-10s %8.2f over %s %s" $name $slew $limit [get_full_name $pin]]
    }
    foreach entry [lrange $slews 0 19] {
      lassign $entry slew pin
      lappend slew_lines [format "%-10s %8.2f %s" $name $slew [get_full_name $pin]]
    }
    lassign [lindex $slews 0] worst worst_pin
    set worst [format "%.2f ps at %s" $worst [get_full_name $worst_pin]]
    if {$limit eq ""} {
      say "clock_slew $name worst $worst, [llength $slews] pins, no clock-path limit in the SDC"
    } else {
      say "clock_slew $name worst $worst, [llength $slews] pins, limit $limit ps, $over over"
      if {$over} {
        fail "clock_slew $name over $limit ps at $over pins, see clock_slew.rpt"
      }
    }
  }
  write_report clock_slew.rpt "[join $slew_lines \n]\n"
  set register_pins [llength [all_registers -clock_pins]]
  set srams [llength [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]]
  say "clock trees reach [dict size $sinks] of $register_pins register clock pins, $srams SRAM macros among the registers"
  if {[dict size $sinks] < $register_pins} {
    fail "[expr {$register_pins - [dict size $sinks]}] register clock pins are reached by no clock"
  }

  progress "walked the clock trees"

  # Check the parasitic annotation
  # OpenSTA lists every driver, also those with no load (spare cells, tie
  # cells and the tree's dummy loads), so those are counted apart. In
  # development the top's nets have no parasitics, so only a slice driver
  # that misses a load inside a slice counts.
  capture annotation_text {
    report_parasitic_annotation -report_unannotated
  }
  write_report parasitics.rpt $annotation_text
  set unannotated_count ""
  set partial_count ""
  set unannotated {}
  set partial [dict create]
  set list ""
  foreach line [split $annotation_text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
      set list unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
      set list partial
    } elseif {$list eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      lappend unannotated $driver
    } elseif {$list eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      dict set partial $driver {}
    } elseif {$list eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      dict lappend partial $driver $load
    } elseif {[string trim $line] ne ""} {
      fail "parasitic annotation line not parsed: $line"
      break
    }
  }
  if {$unannotated_count eq "" || $partial_count eq ""
      || [llength $unannotated] != $unannotated_count || [dict size $partial] != $partial_count} {
    fail "parasitic annotation report not parsed, see parasitics.rpt"
  } else {
    set unloaded 0
    set missing {}
    foreach driver $unannotated {
      if {$development && ![string match u_slice_*/* $driver]} continue
      set pin [get_pins -quiet $driver]
      if {![llength $pin]} {
        set pin [get_ports -quiet $driver]
      }
      if {[llength $pin] == 1 && ![llength [get_timing_edges -from $pin]]} {
        incr unloaded
        continue
      }
      lappend missing $driver
    }
    dict for {driver loads} $partial {
      if {$development} {
        if {![string match u_slice_*/* $driver]} continue
        set loads [lsearch -all -inline -glob $loads u_slice_*/*]
        if {![llength $loads]} continue
      }
      lappend missing $driver
    }
    write_report parasitics_missing.rpt "[join $missing \n]\n"
    say "parasitics unannotated drivers $unannotated_count ($unloaded with no load), partially annotated $partial_count, counted [llength $missing]"
    if {[llength $missing]} {
      fail "[llength $missing] loaded drivers lack parasitics, see parasitics_missing.rpt"
    }
  }
} message]} {
  stop "error: $message"
}

# Give the verdict
if {[llength $failures]} {
  say "FAIL, [llength $failures] [expr {[llength $failures] == 1 ? "check" : "checks"}] failed"
  exit 1
}
if {$development} {
  say "DEV"
} else {
  say "PASS"
}
exit 0
