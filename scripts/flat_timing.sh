#!/usr/bin/env bash
# Flat timing runner

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

out=${FLAT_OUT:-build/flat}
threads=${FLAT_THREADS:-2}
jobs=${FLAT_JOBS:-4}
time_limit=${FLAT_TIMEOUT:-3600}

say() {
  echo "flat_timing: $*"
}

progress() {
  echo "flat: $*"
}

# Write a top netlist from a placed database, for development only
# The physical-only cells (fill, decap, tap) have no Liberty, so they are left out.
write_dev_netlist() {
  local database=$1 folder=$2
  if [[ ! -s $database ]]; then
    say "FAIL missing database $database"
    exit 1
  fi
  mkdir -p "$folder/layout"
  cat > "$folder/write_netlist.tcl" <<EOF
# Written by scripts/flat_timing.sh for flat timing in development
read_db $database
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set signals 0
    foreach term [\$master getMTerms] {
      incr signals [expr {[\$term getSigType] ni {POWER GROUND}}]
    }
    if {!\$signals} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $folder/layout/final.v
puts "flat: wrote $folder/layout/final.v from $database"
EOF
  if ! openroad -no_init -no_splash -exit -threads 2 "$folder/write_netlist.tcl" \
      || [[ ! -s $folder/layout/final.v ]]; then
    say "FAIL openroad could not write the development netlist"
    exit 1
  fi
}

if [[ ${1:-} == dev-netlist ]]; then
  write_dev_netlist "${2:?database}" "${3:?folder}"
  exit 0
fi

slice_out=${FLAT_SLICE_OUT:-build/signoff/epd_slice}
top_out=${FLAT_TOP_OUT:-build/signoff/epd}
libs=${FLAT_LIBS:-build/epd_slice/synth.libs}
read -r -a modes <<< "${FLAT_MODES:-func shift}"
read -r -a corners <<< "${FLAT_CORNERS:-SS FF}"
development=${FLAT_ALLOW_NO_TOP_SPEF:-0}
extra_sdc=${FLAT_EXTRA_SDC:-}

# Keep within the thread budget
if (( jobs * threads > 8 )); then
  say "FAIL $jobs runs of $threads threads exceed the budget of 8"
  exit 1
fi

# Check the inputs
missing=()
need() {
  [[ -s $1 ]] || missing+=("$1")
}
for tool in sta /usr/bin/time timeout; do
  command -v "$tool" > /dev/null || missing+=("$tool (tool)")
done
need "$libs"
need "$slice_out/layout/final.v"
need "$top_out/layout/final.v"
for corner in "${corners[@]}"; do
  need "$slice_out/parasitics/$corner.spef"
  if [[ $development == 1 ]]; then
    [[ -s $top_out/parasitics/$corner.spef ]] || \
      say "WARNING development run, no top SPEF $top_out/parasitics/$corner.spef"
  else
    need "$top_out/parasitics/$corner.spef"
  fi
  if [[ -s $libs ]]; then
    while read -r library; do
      [[ -z $library ]] && continue
      need "${library//_SS_/_${corner}_}"
    done < "$libs"
  fi
done
for mode in "${modes[@]}"; do
  need "flow/sdc/epd_$mode.sdc"
done
[[ -n $extra_sdc ]] && need "$extra_sdc"
if (( ${#missing[@]} )); then
  for path in "${missing[@]}"; do
    say "FAIL missing $path"
  done
  exit 1
fi
if [[ $development == 1 ]]; then
  say "WARNING development mode, the result is no sign-off"
fi

# Run each mode and corner
run() {
  local mode=$1 corner=$2
  local name=${mode}_${corner}
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$out/$name \
    FLAT_SLICE_OUT=$slice_out FLAT_TOP_OUT=$top_out FLAT_LIBS=$libs \
    FLAT_SDC=flow/sdc/epd_$mode.sdc FLAT_EXTRA_SDC=$extra_sdc \
    FLAT_ALLOW_NO_TOP_SPEF=$development \
    /usr/bin/time -v -o "$out/$name.time" \
    timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$out/$name.log" 2>&1
  local status=$?
  echo $status > "$out/$name.rc"
  progress "finished $mode $corner, exit status $status"
}

mkdir -p "$out"
names=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    name=${mode}_${corner}
    names+=("$name")
    rm -rf "${out:?}/$name" "$out/$name.log" "$out/$name.rc" "$out/$name.time"
  done
done
rm -f "$out/summary.txt"

started=$SECONDS
running=0
for name in "${names[@]}"; do
  if (( running >= jobs )); then
    wait -n
    running=$((running - 1))
  fi
  progress "started ${name/_/ }, log $out/$name.log"
  run "${name%_*}" "${name#*_}" &
  running=$((running + 1))
done
wait
progress "all runs done after $((SECONDS - started)) s"

# Collect the summary
failed=()
for name in "${names[@]}"; do
  mode=${name%_*}
  corner=${name#*_}
  rc=$(cat "$out/$name.rc" 2> /dev/null || echo none)
  grep '^flat_timing:' "$out/$name.log" >> "$out/summary.txt"
  wall=$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "$out/$name.time" 2> /dev/null)
  peak=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$out/$name.time" 2> /dev/null)
  if [[ -n $wall && -n $peak ]]; then
    echo "flat_timing: $mode $corner took $wall wall, $((peak / 1024)) MB peak" >> "$out/summary.txt"
  else
    echo "flat_timing: $mode $corner FAIL no time or memory record" >> "$out/summary.txt"
    failed+=("$name")
    continue
  fi
  verdict=$(grep "^flat_timing: $mode $corner " "$out/$name.log" | tail -n 1)
  if grep -q "^flat_timing: $mode $corner FAIL" "$out/$name.log" && [[ $rc == 1 ]]; then
    failed+=("$name")
  elif [[ $rc != 0 ]]; then
    case $rc in
      124) why="timed out after $time_limit s" ;;
      134) why="crashed (abort)" ;;
      139) why="crashed (segmentation fault)" ;;
      *) why="stopped with exit status $rc" ;;
    esac
    echo "flat_timing: $mode $corner FAIL sta $why" >> "$out/summary.txt"
    failed+=("$name")
  elif [[ $verdict != "flat_timing: $mode $corner PASS" && $verdict != "flat_timing: $mode $corner DEV" ]]; then
    echo "flat_timing: $mode $corner FAIL no verdict in the log" >> "$out/summary.txt"
    failed+=("$name")
  fi
done

cat "$out/summary.txt"
if (( ${#failed[@]} )); then
  say "FAIL ${failed[*]}" | tee -a "$out/summary.txt"
  exit 1
fi
if [[ $development == 1 ]]; then
  say "DEV, development inputs, no sign-off" | tee -a "$out/summary.txt"
else
  say "PASS" | tee -a "$out/summary.txt"
fi
