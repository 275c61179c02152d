#!/bin/bash
# B0 slice ECO

set -euo pipefail
a0=${B0_A0:?}
build=${B0_BUILD:?}
threads=${B0_THREADS:-4}
attempts=${B0_ROUTE_ATTEMPTS:-8}
scripts=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
openroad="openroad -no_init -no_splash -exit -threads $threads"
export B0_A0=$a0 B0_BUILD=$build

for file in final.odb final.def synth.libs; do
  if [ ! -s "$a0/$file" ]; then
    echo "slice: FAIL missing A0 $a0/$file"
    exit 1
  fi
done
mkdir -p "$build/logs"
rm -f "$build/avoid_spares.txt" "$build/final.odb" "$build/final.def"
cp "$a0/synth.libs" "$build/synth.libs"

# Rewire, route and check, until the changed nets route clean
# A failed route leaves out the spares that the held wires block, and the
# held signal nets of each marker on a routed net, the router's or the
# final check's, are routed again with the changed nets in the next attempt
# (route.tcl). An attempt that adds no spare and no marker ends the stage.
rm -f "$build/corner_spots.txt" "$build/routed_nets.txt"
count() { if [ -f "$1" ]; then wc -l < "$1"; else echo 0; fi; }
attempt=1
while true; do
  echo "slice: B0 ECO attempt $attempt of $attempts"
  $openroad "$scripts/eco.tcl" > "$build/logs/eco_rewire.log" 2>&1 || { tail -n 5 "$build/logs/eco_rewire.log"; exit 1; }
  grep '^slice:' "$build/logs/eco_rewire.log"
  spares_before=$(count "$build/avoid_spares.txt")
  spots_before=$(count "$build/corner_spots.txt")
  if $openroad "$scripts/route.tcl" > "$build/logs/eco_route.log" 2>&1; then
    grep '^slice:' "$build/logs/eco_route.log"
    python3 "$scripts/splice.py" --eco "$build/eco.def" --routed "$build/eco_routed.def" \
      --changed "$build/routed_nets.txt" --a0 "$a0/final.def" --out "$build/b0.def"
    if $openroad "$scripts/finish.tcl" > "$build/logs/eco_finish.log" 2>&1; then
      grep '^slice:' "$build/logs/eco_finish.log"
      break
    fi
    grep '^slice:' "$build/logs/eco_finish.log" || tail -n 5 "$build/logs/eco_finish.log"
  else
    grep '^slice:' "$build/logs/eco_route.log" || tail -n 5 "$build/logs/eco_route.log"
  fi
  if [ "$(count "$build/avoid_spares.txt")" -eq "$spares_before" ] && \
     [ "$(count "$build/corner_spots.txt")" -eq "$spots_before" ]; then
    echo "slice: FAIL attempt $attempt left no spare out and kept no marker for the next"
    exit 1
  fi
  if [ "$attempt" -ge "$attempts" ]; then
    echo "slice: FAIL the B0 nets did not route clean in $attempts attempts"
    exit 1
  fi
  attempt=$((attempt + 1))
done
