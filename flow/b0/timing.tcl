# Slice timing on extracted routes

set database $::env(B0_TIMING_DB)
set spef $::env(B0_TIMING_SPEF)
set label $::env(B0_TIMING_LABEL)
set reports $::env(B0_TIMING_REPORTS)
file mkdir $reports

proc stop {message} {
  puts "slice: FAIL $message"
  exit 1
}

# Load the database the way the slice flow does
foreach file [list $database $::env(SLICE_LIBS) $::env(SLICE_SDC)] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}
set ::env(SLICE_BUILD) [file dirname $database]
source [file join [file dirname [info script]] .. scripts corners.tcl]
read_slice_corners [file rootname [file tail $database]]
set_propagated_clock [all_clocks]

# Extract the routes unless a SPEF is given
if {[info exists ::env(B0_TIMING_EXTRACT)] && $::env(B0_TIMING_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  puts "slice: $label, wrote [file tail $spef]"
} elseif {![file exists $spef]} {
  stop "missing $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report each mode as sign-off holds it
# read_slice_corners frees scan_en for the flow's repair and bounds it by a
# max delay, which a new SDC read leaves in place, so the bound is removed
# before each SDC is read again as it stands.
set sdc_dir [file dirname $::env(SLICE_SDC)]
set misses 0
foreach mode {func shift} {
  unset_path_exceptions -from [get_ports scan_en]
  read_sdc $sdc_dir/epd_slice_$mode.sdc
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      incr misses
    }
    puts [format "slice: %s, %s %s, setup %s ps (total %s ps), hold %s ps (total %s ps)" $label $mode $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/${mode}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/${mode}_hold.txt

  # Count slew and capacitance misses
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set stream [open $reports/${mode}_electrical.txt w]
  puts $stream $violators
  close $stream
  set electrical [regexp -all -line {\(VIOLATED\)} $violators]
  incr misses $electrical
  puts "slice: $label, $mode, $electrical slew or capacitance misses"
}

# Report the respin paths in func
read_sdc $sdc_dir/epd_slice_func.sdc
set exponents [get_pins {u_softmax.exponent_q*/D}]
set stream [open $reports/respin_paths.txt w]
foreach corner {slow fast} delay {max min} {
  set worst ""
  foreach end [find_timing_paths -to $exponents -path_delay $delay -corner $corner -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    puts $stream [format "%s %s %.1f %s" $corner $delay $slack [get_full_name [get_property $end endpoint]]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    stop "no timed path into the exponent registers at $corner"
  }
  puts [format "slice: %s, worst %s into the exponent registers at %s %.1f ps" $label \
    [expr {$delay eq "max" ? "setup" : "hold"}] $corner $worst]
}
close $stream

if {$misses} {
  stop "$label misses timing or slew ($misses)"
}
puts "slice: $label, setup, hold, slew and capacitance met in both modes"
