#!/bin/bash
# Top mend stage: the START_LOST term of issue 32 on a spare gate
#
# Reads the respace stage's final.odb, final.def and final.spef and writes
# them again with the change. Their first reading is kept as premend.*, so
# that the stage repeats from the respace stage's result.

set -euo pipefail
build=${TOP_BUILD:?}
scripts=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
threads=${MEND_THREADS:-4}
route_threads=${MEND_ROUTE_THREADS:-8}
attempts=${MEND_ATTEMPTS:-4}
openroad="openroad -no_init -no_splash -exit"

# Keep or restore the respace stage's result
# A final.def that holds the stage's net is this stage's own output, and a
# missing one was removed by an earlier run of this stage; the respace stage
# writes both files again whenever it runs.
if [ -s "$build/final.def" ] && [ -s "$build/final.odb" ] && ! grep -q 'u_apb_regs_no_owned_start' "$build/final.def"; then
  cp "$build/final.odb" "$build/premend.odb"
  cp "$build/final.def" "$build/premend.def"
else
  for file in premend.odb premend.def; do
    if [ ! -s "$build/$file" ]; then
      echo "top: mend, FAIL final.def is mended or missing, and $build/$file is missing"
      exit 1
    fi
  done
  echo "top: mend, starting again from premend.odb and premend.def"
fi
if [ ! -s "$build/synth.libs" ]; then
  echo "top: mend, FAIL missing $build/synth.libs"
  exit 1
fi
rm -f "$build/final.odb" "$build/final.def" "$build/final.spef" "$build/mend.def" "$build/mend_routed.def" \
  "$build/mended.def" "$build/mend_nets.txt" "$build/mend_keep.txt" "$build/mend_spots.txt"

$openroad -threads "$threads" "$scripts/mend.tcl"

# Route, splice and check, until the changed nets keep the rules
attempt=1
while true; do
  echo "top: mend, route attempt $attempt of $attempts"
  $openroad -threads "$route_threads" "$scripts/mend_route.tcl"
  # The base is the first session's DEF, which holds every other net as
  # premend.odb does (the respace stage's DEF lists the blockages in another
  # order)
  python3 "$scripts/../b0/splice.py" --level top --eco "$build/mend.def" --routed "$build/mend_routed.def" \
    --changed "$build/mend_nets.txt" --a0 "$build/mend.def" --out "$build/mended.def"
  if $openroad -threads "$threads" "$scripts/mend_finish.tcl"; then
    break
  fi
  if [ ! -s "$build/mend_spots.txt" ]; then
    echo "top: mend, FAIL the final session stopped without corner spots"
    exit 1
  fi
  if [ "$attempt" -ge "$attempts" ]; then
    echo "top: mend, FAIL the changed nets broke the rules in $attempts attempts"
    exit 1
  fi
  attempt=$((attempt + 1))
done
$openroad -threads "$threads" "$scripts/mend_report.tcl"
rm -f "$build/mend_routed.def" "$build/mended.def"
