#!/bin/bash
# Top respace stage: reroute the nets over the slew target among held wires
#
# Reads the ECO stage's filled.odb, filled.def and filled.spef, and writes
# final.odb, final.def and final.spef (respace.tcl says why).

set -euo pipefail
build=${TOP_BUILD:?}
scripts=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
threads=${RESPACE_THREADS:-4}
route_threads=${RESPACE_ROUTE_THREADS:-8}
attempts=${RESPACE_ATTEMPTS:-4}
openroad="openroad -no_init -no_splash -exit"

for file in filled.odb filled.def filled.spef synth.libs; do
  if [ ! -s "$build/$file" ]; then
    echo "top: respace, FAIL missing $build/$file"
    exit 1
  fi
done
rm -f "$build/final.odb" "$build/final.def" "$build/final.spef" \
  "$build/respace.def" "$build/respace_routed.def" "$build/respaced.def" "$build/respace_nets.txt" \
  "$build/respace_keep.txt" "$build/respace_spots.txt"

$openroad -threads "$threads" "$scripts/respace.tcl"
if [ ! -f "$build/respace_nets.txt" ]; then
  echo "top: respace, FAIL no list of picked nets"
  exit 1
fi
if [ -s "$build/respace_nets.txt" ]; then
  # Route, splice and check, until the rerouted nets keep the rules
  # The router keeps only the plain spacing to held wires, so a marker that
  # the check finds next to a held corner caps that corner in the next
  # attempt, as in the B0 slice ECO (flow/b0/eco.sh); from the second attempt
  # on, the held nets of the markers are routed again too
  # (respace_route.tcl), and the list of rerouted nets grows by them.
  rm -f "$build/respace_spots.txt"
  attempt=1
  while true; do
    echo "top: respace, route attempt $attempt of $attempts"
    RESPACE_ATTEMPT=$attempt $openroad -threads "$route_threads" "$scripts/respace_route.tcl"
    # The base is the first session's DEF, which differs from filled.def in
    # the picked nets and in any buffer that it put in, with its fill
    python3 "$scripts/../b0/splice.py" --level top --eco "$build/respace.def" --routed "$build/respace_routed.def" \
      --changed "$build/respace_nets.txt" --a0 "$build/respace.def" --out "$build/respaced.def"
    if $openroad -threads "$threads" "$scripts/respace_finish.tcl"; then
      break
    fi
    if [ ! -s "$build/respace_spots.txt" ]; then
      echo "top: respace, FAIL the final session stopped without corner spots"
      exit 1
    fi
    if [ "$attempt" -ge "$attempts" ]; then
      echo "top: respace, FAIL the rerouted nets broke the rules in $attempts attempts"
      exit 1
    fi
    attempt=$((attempt + 1))
  done
else
  echo "top: respace, no net over the target, the ECO stage's routes are final"
  cp "$build/filled.odb" "$build/final.odb"
  cp "$build/filled.def" "$build/final.def"
fi
$openroad -threads "$threads" "$scripts/respace_report.tcl"
rm -f "$build/respace_routed.def" "$build/respaced.def"
