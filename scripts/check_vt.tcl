# SLVT share check

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "epd_slice"}]
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/$level"}]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set limit 35.0
set failures 0

proc fail {message} {
  puts "check_vt: FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "check_vt: ok: $message"
}

proc finish {} {
  if {$::failures} {
    puts "check_vt: FAIL ($::failures)"
    exit 1
  }
  puts "check_vt: PASS"
  exit 0
}

# Fill, taps, decaps and antenna diodes carry no logic
proc physical_only {master} {
  return [expr {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]] ||
    [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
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
puts "check_vt: read $db_file, [llength [$block getInsts]] instances"
if {[$block getName] ne $level} {
  fail "$db_file holds [$block getName], not $level"
  finish
}

# Count logic cells by threshold flavour
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}

# Judge the share by count
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  fail "no standard cells in $db_file"
  finish
}
set total_area [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt: %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%% by count, %.1f%% by area)" \
  $level $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  $share [expr {100.0 * [dict get $areas SL] / $total_area}]]
if {$share > $limit} {
  fail [format "SLVT share %.1f%% is above %.0f%%" $share $limit]
} else {
  pass [format "SLVT share %.1f%%, at most %.0f%%" $share $limit]
}

finish
