#!/usr/bin/env bash
# Bad-input tests of the project checks

set -euo pipefail
cd "$(dirname "$0")/.."

slice_build=${CHECK_SLICE_BUILD:-build/epd_slice}
top_db=${CHECK_TOP_DB:-${CHECK_TOP_BUILD:-build/epd}/${CHECK_TOP_STAGE:-final}.odb}
threads=${CHECK_THREADS:-4}
work=build/checks/bad
openroad=(openroad -no_init -no_splash -exit -threads "$threads")
mkdir -p "$work"
unexpected=0

# Build a bad database: make_bad NAME SOURCE, with the Tcl edit on stdin
# The edit sees $db and $block, and the result is written to $work/NAME.odb.
make_bad() {
  local name=$1 source=$2
  echo "check_bad_inputs: building $name from $source"
  if [[ ! -f $source ]]; then
    echo "check_bad_inputs: FAIL: missing $source"
    exit 1
  fi
  {
    echo 'set db [odb::dbDatabase_create]'
    echo 'odb::read_db $db $::env(BAD_SOURCE)'
    echo 'set block [[$db getChip] getBlock]'
    cat
    echo 'odb::write_db $db $::env(BAD_TARGET)'
  } > "$work/$name.tcl"
  if ! BAD_SOURCE=$source BAD_TARGET=$work/$name.odb "${openroad[@]}" "$work/$name.tcl" > "$work/$name.build.log" 2>&1; then
    echo "check_bad_inputs: FAIL: could not build $name, see $work/$name.build.log"
    exit 1
  fi
  grep '^bad:' "$work/$name.build.log" || true
}

# Run a check on a bad input: expect_fail CHECK CASE "SETTINGS" PATTERN...
# The check must exit non-zero and print a FAIL line matching every pattern.
expect_fail() {
  local check=$1 name=$2 settings=$3
  shift 3
  local log=$work/$name.$check.log
  echo "check_bad_inputs: running $check on $name"
  # shellcheck disable=SC2086
  if env $settings "${openroad[@]}" "scripts/$check.tcl" > "$log" 2>&1; then
    echo "check_bad_inputs: FAIL: $check passed the bad input $name, see $log"
    unexpected=$((unexpected + 1))
    return
  fi
  local pattern
  for pattern in "$@"; do
    if ! grep -q "^$check: FAIL: .*$pattern" "$log"; then
      echo "check_bad_inputs: FAIL: $check failed on $name, but printed no FAIL line matching '$pattern', see $log"
      unexpected=$((unexpected + 1))
      return
    fi
  done
  echo "check_bad_inputs: $check failed as expected ($name)"
  grep "^$check: FAIL: " "$log" | sed 's/^/    /'
}

# Take the M2 to M3 cuts off 40 um of one rail of the top
make_bad rails_cut "$top_db" <<'EOF'
set row [lindex [$block getRows] 100]
set rail [[$row getBBox] yMax]
set x0 [expr {[[$row getBBox] xMin] + 20000}]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {![string match VIA23* [$via getName]]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {([$box yMin] + [$box yMax]) / 2 == $rail && $x > $x0 && $x < $x0 + 40000} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "bad: $removed cuts taken off the rail at [expr {$rail / 1000.0}] um"
EOF
expect_fail check_rails rails_cut "CHECK_LEVEL=epd CHECK_DB=$work/rails_cut.odb" "without a cut"

# Move half the cells to SLVT
make_bad vt_slvt "$slice_build/final.odb" <<'EOF'
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  if {[incr count] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "bad: $swapped cells swapped to SLVT"
EOF
expect_fail check_vt vt_slvt "CHECK_LEVEL=epd_slice CHECK_DB=$work/vt_slvt.odb" "SLVT share"

# Delete the spare clusters of the lower half
make_bad spares_deleted "$slice_build/final.odb" <<'EOF'
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set doomed {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie_low$} [$inst getName] -> cluster] && [lindex [$inst getLocation] 1] < $middle} {
    lappend doomed $cluster
  }
}
set deleted 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster] && $cluster in $doomed} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr deleted
  }
}
puts "bad: [llength $doomed] clusters, $deleted spare cells deleted"
EOF
expect_fail check_spares spares_deleted "CHECK_LEVEL=epd_slice CHECK_DB=$work/spares_deleted.odb" \
  "from the nearest spare cluster" "spares take"

# Take spare flops off the clock tree and the chain
# The flops' index in a cluster follows the cluster's size, so the first
# SDFHx1 of clusters 0 and 1 is looked up.
make_bad spares_unstitched "$slice_build/final.odb" <<'EOF'
proc first_flop {block cluster} {
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_sdfhx1_* [$inst getName]]} {
      return $inst
    }
  }
  error "no spare flop in cluster $cluster"
}
set clock [[$block findBTerm core_clk] getNet]
set unclocked [first_flop $block 0]
[$unclocked findITerm CLK] disconnect
[$unclocked findITerm CLK] connect $clock
set unstitched [first_flop $block 1]
[$unstitched findITerm SI] disconnect
[$unstitched findITerm SI] connect [$block findNet spare_1_low]
puts "bad: [$unclocked getName] clocked from the port, [$unstitched getName] scanning a tie"
EOF
expect_fail check_spares spares_unstitched "CHECK_LEVEL=epd_slice CHECK_DB=$work/spares_unstitched.odb" \
  "not on clock-tree leaves" "not stitched into a chain"

# Widen the slice core by a tenth
make_bad outline_wide "$slice_build/floorplan.odb" <<'EOF'
set core [$block getCoreArea]
set die [$block getDieArea]
set extra [expr {([$core xMax] - [$core xMin]) / 10}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]
puts "bad: core widened by [expr {$extra / double([$block getDbUnitsPerMicron])}] um"
EOF
expect_fail check_outline outline_wide "CHECK_LEVEL=epd_slice CHECK_DB=$work/outline_wide.odb" "utilization"

# Move u_slice_2 north by 6 um, widening the channel above u_slice_0
make_bad outline_channel "$top_db" <<'EOF'
set slice [$block findInst u_slice_2]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation $x [expr {$y + 6 * [$block getDbUnitsPerMicron]}]
$slice setPlacementStatus FIRM
puts "bad: u_slice_2 moved 6 um north"
EOF
expect_fail check_outline outline_channel "CHECK_LEVEL=epd CHECK_DB=$work/outline_channel.odb" \
  "channel between u_slice_0 and u_slice_2 is"

# Cut lane 5 of the accumulators from round_half
make_bad b0_lane "$slice_build/final.odb" <<'EOF'
set registers {}
set widest 0
foreach inst [$block getInsts] {
  if {[regexp {^u_projection\.sum_q\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> word bit]} {
    lappend registers [list $inst $word $bit]
    set widest [expr {max($widest, $bit + 1)}]
  }
}
set floating [odb::dbNet_create $block bad_lane_5]
set cut 0
foreach entry $registers {
  lassign $entry inst word bit
  if {$word * ($widest / 20) + $bit / 20 == 5} {
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $floating
    incr cut
  }
}
puts "bad: $cut accumulator D pins of lane 5 moved to a floating net"
EOF
expect_fail check_b0 b0_lane "CHECK_BUILD=$slice_build CHECK_DB=$work/b0_lane.odb" "not lanes 5"

# Add a detour of twenty buffers in front of every exponent register
# Ten took about 250 ps, which left the slice of issue 27 at 149.8 ps, over
# the 120 ps bar.
make_bad b0_detour "$slice_build/final.odb" <<'EOF'
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
  if {![string match u_softmax.exponent_q* [$inst getName]]} continue
  set pin [$inst findITerm D]
  set net [$pin getNet]
  $pin disconnect
  lassign [$inst getLocation] x y
  for {set i 0} {$i < 20} {incr i} {
    set cell [odb::dbInst_create $block $buffer bad_detour_$added]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block bad_detour_net_$added]
    [$cell findITerm Y] connect $net
    incr added
  }
  $pin connect $net
}
puts "bad: $added buffers in front of the exponent registers"
EOF
expect_fail check_b0 b0_detour "CHECK_BUILD=$slice_build CHECK_DB=$work/b0_detour.odb" \
  "into the exponent registers .* below 120 ps"

# Give the respin registers their setup margin alone
# Their pins then lose the clock's hold uncertainty as well.
sdc=flow/sdc/epd_slice_func.sdc
echo "check_bad_inputs: building b0_hold from $sdc"
sed '/^set_clock_uncertainty -hold 8 \$respin_registers$/d' "$sdc" > "$work/b0_hold.sdc"
if cmp -s "$sdc" "$work/b0_hold.sdc"; then
  echo "check_bad_inputs: FAIL: could not build b0_hold, $sdc has no hold uncertainty line for the respin registers"
  exit 1
fi
expect_fail check_b0 b0_hold "CHECK_BUILD=$slice_build CHECK_SDC=$work/b0_hold.sdc" \
  "into the exponent registers .* hold uncertainty at the respin registers is not the clock's"

if ((unexpected)); then
  echo "check_bad_inputs: FAIL ($unexpected)"
  exit 1
fi
echo "check_bad_inputs: PASS"
