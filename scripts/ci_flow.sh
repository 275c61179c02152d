#!/bin/bash
# Slice flow check

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
export SLICE_BUILD=${SLICE_BUILD:-$root/build/epd_slice/ci}
export NUM_CORES=${NUM_CORES:-8}
export TMPDIR=${TMPDIR:-/tmp}
config=${SLICE_SIGNOFF:-signoff/epd_slice.toml}
start=$(date +%s)

# Start from an empty build folder
echo "ci_flow: clean build in $SLICE_BUILD"
rm -rf "$SLICE_BUILD"
mkdir -p "$SLICE_BUILD"

# Run the flow through placement
# The power grid stage stops on an unconnected supply, and placement on an
# illegal cell or store.
timeout 1200 make -f flow/slice.mk place SLICE_BUILD="$SLICE_BUILD" SLICE_THREADS="$NUM_CORES"
placed=$SLICE_BUILD/place.odb

# Refuse constraints that match nothing
# OpenSTA only warns when a query in the SDC finds no object.
if grep -h -E 'STA-[0-9]+\].*(not found|no matches)' "$SLICE_BUILD"/logs/*.log; then
  echo "ci_flow: FAIL: a constraint matches nothing"
  exit 1
fi
echo "ci_flow: every constraint matches"

# Check the constraints of both modes
export SLICE_LIBS=$SLICE_BUILD/synth.libs
export CHECK_PLACED=$placed
for mode in func shift; do
  CHECK_MODE=$mode openroad -no_init -no_splash -exit scripts/check_constraints.tcl \
    > "$SLICE_BUILD/logs/check_constraints_$mode.log" 2>&1 || {
    grep '^check_constraints' "$SLICE_BUILD/logs/check_constraints_$mode.log" || tail -20 "$SLICE_BUILD/logs/check_constraints_$mode.log"
    echo "ci_flow: FAIL: $mode constraints"
    exit 1
  }
  grep '^check_constraints' "$SLICE_BUILD/logs/check_constraints_$mode.log"
  if grep -h -E 'STA-[0-9]+\].*(not found|no matches)' "$SLICE_BUILD/logs/check_constraints_$mode.log"; then
    echo "ci_flow: FAIL: a $mode constraint matches nothing"
    exit 1
  fi
done

# Hold the placement to the floorplan and scan targets
CHECK_PLACED=$placed openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
  | tee "$SLICE_BUILD/logs/check_floorplan.log" | grep '^check_floorplan'
grep -q '^check_floorplan: PASS' "$SLICE_BUILD/logs/check_floorplan.log"

# Early sign-off on the placed database
if [ ! -f "$config" ]; then
  echo "ci_flow: FAIL: $config is missing"
  exit 1
fi
signoff run "$config" --early "$placed" --out "$SLICE_BUILD/signoff_early" -j "$NUM_CORES" \
  | tee "$SLICE_BUILD/logs/signoff_early.log"
if ! tail -1 "$SLICE_BUILD/logs/signoff_early.log" | grep -q 'SIGNOFF PARTIAL'; then
  echo "ci_flow: FAIL: early sign-off"
  exit 1
fi

echo "ci_flow: PASS in $(( $(date +%s) - start )) s"
