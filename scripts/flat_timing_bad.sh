#!/usr/bin/env bash
# Flat timing on bad inputs

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

bad=${FLAT_BAD_OUT:-build/flat/bad}
slice_out=${FLAT_SLICE_OUT:-build/epd_slice_a/signoff_full}
top_out=${FLAT_TOP_OUT:-build/flat/dev}
libs=${FLAT_LIBS:-build/epd_slice_a/synth.libs}
development=${FLAT_ALLOW_NO_TOP_SPEF:-1}
signoff_slice=${FLAT_BAD_SIGNOFF_SLICE_OUT:-build/signoff/epd_slice}
signoff_top=${FLAT_BAD_SIGNOFF_TOP_OUT:-build/signoff/epd}
signoff_libs=${FLAT_BAD_SIGNOFF_LIBS:-build/epd_slice/synth.libs}
read -r -a selected <<< "${FLAT_BAD_CASES:-}"
runner=scripts/flat_timing.sh
failures=0

progress() {
  echo "flat_timing_bad: $*"
}

for path in "$slice_out/layout/final.v" "$slice_out/parasitics/SS.spef" "$top_out/layout/final.v" "$libs"; do
  if [[ ! -s $path ]]; then
    progress "FAIL missing input $path"
    exit 1
  fi
done
rm -rf "$bad"
mkdir -p "$bad"

# Run one case and expect its own failure lines
# The patterns come first, then "--" and the case's settings.
expect() {
  local case=$1
  shift
  local patterns=()
  while [[ $1 != -- ]]; do
    patterns+=("$1")
    shift
  done
  shift
  if (( ${#selected[@]} )) && [[ " ${selected[*]} " != *" $case "* ]]; then
    progress "$case not run, not in FLAT_BAD_CASES"
    return 0
  fi
  progress "running $case"
  env FLAT_OUT="$bad/$case" FLAT_LIBS="$libs" FLAT_ALLOW_NO_TOP_SPEF="$development" \
    FLAT_SLICE_OUT="$slice_out" FLAT_TOP_OUT="$top_out" \
    FLAT_JOBS=1 FLAT_THREADS=2 FLAT_MODES=func FLAT_CORNERS=SS "$@" \
    bash "$runner" > "$bad/$case.out" 2>&1
  local status=$?
  if [[ $status == 0 ]]; then
    progress "FAIL $case passed, see $bad/$case.out"
    return 1
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -Eq "$pattern" "$bad/$case.out"; then
      progress "FAIL $case failed, but not with '$pattern', see $bad/$case.out"
      return 1
    fi
    progress "$case failed as expected: $(grep -Em 1 "$pattern" "$bad/$case.out")"
  done
}

# Prepare the bad inputs
# The lost nets are the first hundred of the slice SPEF, so every slice
# carries loaded nets without parasitics.
mkdir -p "$bad/slice_no_ff/layout" "$bad/slice_no_ff/parasitics"
ln -s "$(realpath "$slice_out/layout/final.v")" "$bad/slice_no_ff/layout/final.v"
ln -s "$(realpath "$slice_out/parasitics/SS.spef")" "$bad/slice_no_ff/parasitics/SS.spef"

mkdir -p "$bad/slice_lost/layout" "$bad/slice_lost/parasitics"
ln -s "$(realpath "$slice_out/layout/final.v")" "$bad/slice_lost/layout/final.v"
awk '/^\*D_NET / { nets++ } nets >= 1 && nets <= 100 { next } { print }' \
  "$slice_out/parasitics/SS.spef" > "$bad/slice_lost/parasitics/SS.spef"

mkdir -p "$bad/top_no_spef/layout"
ln -s "$(realpath "$top_out/layout/final.v")" "$bad/top_no_spef/layout/final.v"

cat > "$bad/tight.sdc" <<'END'
# Bad input for flat timing: core_clk at 400 ps, clock slew under 20 ps
create_clock -name core_clk -period 400 [get_ports core_clk]
set_max_transition -clock_path 20 [get_clocks core_clk]
END
cat > "$bad/garbled.sdc" <<'END'
# Bad input for flat timing: reports in a format the check does not know
proc ::report_clock_latency {args} { puts "Clock latency within limits" }
proc ::report_parasitic_annotation {args} { puts "Parasitics: most nets annotated" }
END
cat > "$bad/crash.sdc" <<'END'
# Bad input for flat timing: sta stops on a segmentation fault
exec kill -SEGV [pid]
END
cat > "$bad/late_slice.sdc" <<'END'
# Bad input for flat timing: core_clk reaches u_slice_3 150 ps late
set clock_net [[get_pins u_slice_3/core_clk] net]
foreach driver [sta::net_driver_pins $clock_net] {
  foreach load [sta::net_load_pins $clock_net] {
    set_assigned_delay -net -from $driver -to $load 150
  }
}
END
cat > "$bad/enable_held.sdc" <<'END'
# Bad input for flat timing: scan_en held high, so no SE pin is timed
set_case_analysis 1 [get_ports scan_en]
END
cat > "$bad/enable_late.sdc" <<'END'
# Bad input for flat timing: scan_en settles 9,900 ps into the shift cycle
set_input_delay -clock core_clk -max 9900 [get_ports scan_en]
END

# Check the inputs that stop a run before sta
expect missing_spef 'FAIL missing .*slice_no_ff/parasitics/FF\.spef' -- \
  FLAT_SLICE_OUT="$bad/slice_no_ff" FLAT_CORNERS="SS FF" || failures=$((failures + 1))
expect no_top_spef 'FAIL missing .*top_no_spef/parasitics/SS\.spef' -- \
  FLAT_TOP_OUT="$bad/top_no_spef" FLAT_ALLOW_NO_TOP_SPEF=0 || failures=$((failures + 1))

# Check the timing runs, four side by side
expect tight_constraints '^flat_timing: func SS FAIL setup slack' \
  '^flat_timing: func SS FAIL clock_slew core_clk over 20 ps' -- \
  FLAT_EXTRA_SDC="$bad/tight.sdc" > "$bad/tight_constraints.result" &
expect lost_parasitics '^flat_timing: func SS FAIL [0-9]+ loaded drivers lack parasitics' -- \
  FLAT_SLICE_OUT="$bad/slice_lost" > "$bad/lost_parasitics.result" &
expect garbled_reports '^flat_timing: func SS FAIL clock latency report for core_clk not parsed' \
  '^flat_timing: func SS FAIL parasitic annotation line not parsed' -- \
  FLAT_EXTRA_SDC="$bad/garbled.sdc" > "$bad/garbled_reports.result" &
expect crash '^flat_timing: func SS FAIL sta crashed' -- \
  FLAT_EXTRA_SDC="$bad/crash.sdc" > "$bad/crash.result" &
for job in $(jobs -p); do
  wait "$job" || failures=$((failures + 1))
done
cat "$bad"/{tight_constraints,lost_parasitics,garbled_reports,crash}.result

# Check the slice to stage window on the sign-off inputs
# Development inputs have no top clock tree, so the window is not judged there.
expect late_slice '^flat_timing: func FF FAIL skew_budget u_slice_3 D \+[0-9.]+ ps outside' -- \
  FLAT_SLICE_OUT="$signoff_slice" FLAT_TOP_OUT="$signoff_top" FLAT_LIBS="$signoff_libs" \
  FLAT_ALLOW_NO_TOP_SPEF=0 FLAT_CORNERS=FF FLAT_EXTRA_SDC="$bad/late_slice.sdc" || failures=$((failures + 1))

# Check the scan_en paths in the shift mode on the sign-off inputs
expect enable_held '^flat_timing: shift SS FAIL scan_enable' -- \
  FLAT_SLICE_OUT="$signoff_slice" FLAT_TOP_OUT="$signoff_top" FLAT_LIBS="$signoff_libs" \
  FLAT_ALLOW_NO_TOP_SPEF=0 FLAT_MODES=shift FLAT_EXTRA_SDC="$bad/enable_held.sdc" \
  > "$bad/enable_held.result" &
expect enable_late '^flat_timing: shift SS FAIL scan_enable slack -[0-9.]+ ps' -- \
  FLAT_SLICE_OUT="$signoff_slice" FLAT_TOP_OUT="$signoff_top" FLAT_LIBS="$signoff_libs" \
  FLAT_ALLOW_NO_TOP_SPEF=0 FLAT_MODES=shift FLAT_EXTRA_SDC="$bad/enable_late.sdc" \
  > "$bad/enable_late.result" &
for job in $(jobs -p); do
  wait "$job" || failures=$((failures + 1))
done
cat "$bad"/enable_{held,late}.result

if (( failures )); then
  progress "FAIL $failures cases did not fail as expected"
  exit 1
fi
if (( ${#selected[@]} )); then
  progress "failed as expected, only ${selected[*]} run"
else
  progress "failed as expected"
fi
