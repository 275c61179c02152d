#!/bin/bash
# Hand-off views of both steppings

set -euo pipefail
cd "$(dirname "$0")/.."
slice=${SLICE_BUILD:-build/epd_slice}
top=${TOP_BUILD:-build/epd}
views=${SLICE_VIEWS:-$slice/views}
b0_slice=${B0_BUILD:-build/b0_slice}
b0_views=${B0_VIEWS:-$b0_slice/views}
b0_top_gds=${B0_TOP_GDS:-${B0_TOP_BUILD:-build/b0}/final.gds}
out=${HANDOFF_DIR:-build/handoff}
threads=${HANDOFF_THREADS:-4}
work=$out.work
openroad="openroad -no_init -no_splash -exit -threads $threads"
levels="epd_slice epd"
steppings="a0 b0"

say() {
  printf 'handoff: %3d:%02d %s\n' $((SECONDS / 60)) $((SECONDS % 60)) "$*"
}

failures=0
fail() {
  echo "handoff: FAIL: $*"
  failures=$((failures + 1))
}

stop_on_failures() {
  if [ $failures -ne 0 ]; then
    echo "handoff: FAIL: stopped $1 after $failures failures"
    exit 1
  fi
}

# Check one level's folder: every view there, the level's cell in each
# Liberty view, and SS and FF views that differ
check_folder() {
  local folder=$1 level=$2 file
  for file in $level.gds $level.lef $level.v $level.spef ${level}_func.sdc \
    ${level}_shift.sdc ${level}_ss.lib ${level}_tt.lib ${level}_ff.lib; do
    if [ ! -s "$out/$folder/$file" ]; then
      fail "$folder/$file is missing or empty"
    fi
  done
  check_liberty "$folder" "$level"
}

check_liberty() {
  local folder=$1 level=$2 corner lib
  for corner in ss tt ff; do
    lib=$out/$folder/${level}_$corner.lib
    if [ -s "$lib" ] && ! grep -q "cell (\"$level\")" "$lib"; then
      fail "$folder/${level}_$corner.lib holds no cell $level"
    fi
  done
  if [ -s "$out/$folder/${level}_ss.lib" ] && cmp -s "$out/$folder/${level}_ss.lib" "$out/$folder/${level}_ff.lib"; then
    fail "$folder/${level}_ss.lib and ${level}_ff.lib are the same"
  fi
}

# Check an existing hand-off against its MANIFEST, writing nothing
if [ "${HANDOFF_VERIFY:-0}" = 1 ]; then
  say "checking $out"
  if [ ! -s "$out/MANIFEST" ]; then
    fail "$out/MANIFEST is missing or empty"
  else
    for stepping in $steppings; do
      for level in $levels; do
        check_folder "$stepping/$level" "$level"
      done
    done
    if ! (cd "$out" && grep -v '^#' MANIFEST | awk '{print $1 "  " $2}' | sha256sum --quiet -c -); then
      fail "checksums in $out differ from MANIFEST"
    fi
  fi
  stop_on_failures "checking $out"
  say "$out matches its MANIFEST"
  exit 0
fi

rm -rf "$out" "$work"
for stepping in $steppings; do
  for level in $levels; do
    mkdir -p "$out/$stepping/$level"
  done
done
mkdir -p "$work"
declare -A source

# Check every input before the first session
say "checking the inputs"
if [ ! -s "$b0_slice/final.spef" ]; then
  fail "the B0 slice has no extraction ($b0_slice/final.spef, written by make b0-timing)"
fi
for file in "$slice/final.odb" "$slice/final.gds" "$slice/final.spef" "$views/epd_slice.lef" \
  "$top/final.odb" "$top/final.gds" "$top/final.spef" "$top/synth.libs" \
  "$b0_slice/final.odb" "$b0_slice/final.gds" "$b0_views/epd_slice.lef" "$b0_top_gds" \
  "$views"/epd_slice_{ss,tt,ff}.lib "$b0_views"/epd_slice_{ss,tt,ff}.lib \
  flow/sdc/epd_slice_{func,shift}.sdc flow/sdc/epd_{func,shift}.sdc; do
  if [ ! -s "$file" ]; then
    fail "$file is missing or empty"
  fi
done
stop_on_failures "at the inputs"

# Copy the layouts, parasitics, slice timing views and constraints
copy() {
  cp "$1" "$out/$2"
  source[$2]=$1
}
say "copying the layouts, parasitics, slice Liberty and constraints"
copy "$slice/final.gds" a0/epd_slice/epd_slice.gds
copy "$slice/final.spef" a0/epd_slice/epd_slice.spef
copy "$b0_slice/final.gds" b0/epd_slice/epd_slice.gds
copy "$b0_slice/final.spef" b0/epd_slice/epd_slice.spef
for corner in ss tt ff; do
  copy "$views/epd_slice_$corner.lib" a0/epd_slice/epd_slice_$corner.lib
  copy "$b0_views/epd_slice_$corner.lib" b0/epd_slice/epd_slice_$corner.lib
done
copy "$top/final.gds" a0/epd/epd.gds
copy "$b0_top_gds" b0/epd/epd.gds
copy "$top/final.spef" a0/epd/epd.spef
copy "$top/final.spef" b0/epd/epd.spef
for stepping in $steppings; do
  for level in $levels; do
    for mode in func shift; do
      copy flow/sdc/${level}_$mode.sdc $stepping/$level/${level}_$mode.sdc
    done
  done
done

# Check the slice Liberty views of both steppings
for stepping in $steppings; do
  check_liberty $stepping/epd_slice epd_slice
done

# Count where the B0 slice's timing differs from A0's
# The ECO moves a few nets inside the slice, so some arcs change. The count
# is reported only.
for corner in ss tt ff; do
  lines=$(diff "$out/a0/epd_slice/epd_slice_$corner.lib" "$out/b0/epd_slice/epd_slice_$corner.lib" | grep -c '^[<>]' || true)
  say "B0 slice Liberty at $corner differs from A0 in $lines lines"
done

# Write each slice's netlist and full abstract from its final database
# Leave out the cells without signal pins (fill, taps), which have no Liberty.
write_netlist() {
  local database=$1 netlist=$2 log=$3 abstract=${4:-}
  cat > "$work/netlist.tcl" <<TCL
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
write_verilog -remove_cells \$physical $netlist
TCL
  if [ -n "$abstract" ]; then
    echo "write_abstract_lef $abstract" >> "$work/netlist.tcl"
  fi
  if ! $openroad "$work/netlist.tcl" > "$log" 2>&1; then
    fail "writing $netlist stopped, see $log"
    return 1
  fi
}

# Count the M6 obstructions of an abstract
m6_obstructions() {
  awk '/^ *OBS *$/ { obs = 1 } obs && /^ *END *$/ { obs = 0 } obs && /^ *LAYER +M6 *;/ { count++ } END { print count + 0 }' "$1"
}

for stepping in $steppings; do
  database=$slice/final.odb
  slice_views=$views
  if [ $stepping = b0 ]; then
    database=$b0_slice/final.odb
    slice_views=$b0_views
  fi
  folder=$stepping/epd_slice
  say "writing the ${stepping^^} slice netlist from $database"
  if write_netlist "$database" "$out/$folder/epd_slice.v" "$work/${stepping}_slice_netlist.log"; then
    source[$folder/epd_slice.v]="write_verilog from $database"
  fi
  say "writing the ${stepping^^} slice abstract from $database"
  if HANDOFF_DB=$database HANDOFF_LEF=$out/$folder/epd_slice.lef \
    $openroad flow/epd/handoff_abstract.tcl > "$work/${stepping}_abstract.log" 2>&1; then
    source[$folder/epd_slice.lef]="write_abstract_lef -bloat_occupied_layers from $database"
  else
    fail "writing the ${stepping^^} slice abstract stopped, see $work/${stepping}_abstract.log"
    continue
  fi

  # Check that M6 is closed in the hand-off abstract and open in the views'
  full=$(m6_obstructions "$out/$folder/epd_slice.lef")
  stripped=$(m6_obstructions "$slice_views/epd_slice.lef")
  say "${stepping^^} slice M6 obstructions: $full in the hand-off abstract, $stripped in $slice_views/epd_slice.lef"
  if [ "$full" -eq 0 ]; then
    fail "$folder/epd_slice.lef has no M6 obstruction"
  fi
  if [ "$stripped" -ne 0 ]; then
    fail "$slice_views/epd_slice.lef has M6 obstructions, so it is not the top's stripped abstract"
  fi
done

# Check that the B0 slice abstract has A0's pins
if [ -s "$out/a0/epd_slice/epd_slice.lef" ] && [ -s "$out/b0/epd_slice/epd_slice.lef" ]; then
  if result=$(python3 flow/b0/same_abstract.py "$out/a0/epd_slice/epd_slice.lef" "$out/b0/epd_slice/epd_slice.lef" 2>&1); then
    say "${result#top: }"
  else
    fail "${result#top: FAIL }"
  fi
fi
stop_on_failures "before the top"

# Write the top's netlist and abstract, which B0 shares with A0
# B0 changes metal inside the slice only, so the top's own cells and wires
# are A0's.
say "writing the top netlist and abstract from $top/final.odb"
if write_netlist "$top/final.odb" "$out/a0/epd/epd.v" "$work/top_netlist.log" "$out/a0/epd/epd.lef"; then
  source[a0/epd/epd.v]="write_verilog from $top/final.odb"
  source[a0/epd/epd.lef]="write_abstract_lef from $top/final.odb"
fi
stop_on_failures "at the top netlist"
copy "$out/a0/epd/epd.v" b0/epd/epd.v
copy "$out/a0/epd/epd.lef" b0/epd/epd.lef
source[b0/epd/epd.v]="copy of a0/epd/epd.v"
source[b0/epd/epd.lef]="copy of a0/epd/epd.lef"

# Write the top's timing view at each corner, one session a corner
# With several corners loaded, a fast view would take the slow corner's
# clock-to-output delays. B0 reads the B0 slice views.
for stepping in $steppings; do
  slice_views=$views
  if [ $stepping = b0 ]; then
    slice_views=$b0_views
  fi
  mkdir -p "$work/$stepping"
  for corner in ss tt ff; do
    say "writing the ${stepping^^} top timing view at $corner with $slice_views"
    log=$work/${stepping}_top_$corner.log
    if ! VIEW_CORNER=$corner TOP_BUILD=$top SLICE_VIEWS=$slice_views VIEWS_DIR=$work/$stepping \
      TOP_SDC=flow/sdc/epd_func.sdc \
      $openroad flow/epd/top_views.tcl > "$log" 2>&1; then
      fail "the ${stepping^^} top view at $corner stopped, see $log"
      grep -m3 -i "error" "$log" || true
      continue
    fi
    grep "mean register arrival" "$log" | sed "s/^top views:/handoff:   ${stepping^^}/"
    copy "$work/$stepping/epd_$corner.lib" $stepping/epd/epd_$corner.lib
    source[$stepping/epd/epd_$corner.lib]="flow/epd/top_views.tcl at $corner from $top with $slice_views/epd_slice_$corner.lib"
  done
done
stop_on_failures "at the top views"

# Count where the B0 top's timing differs from A0's
for corner in ss tt ff; do
  lines=$(diff "$out/a0/epd/epd_$corner.lib" "$out/b0/epd/epd_$corner.lib" | grep -c '^[<>]' || true)
  say "B0 top Liberty at $corner differs from A0 in $lines lines"
done

# Check that every view of both steppings and levels is there
for stepping in $steppings; do
  for level in $levels; do
    check_folder "$stepping/$level" "$level"
  done
done
stop_on_failures "at the final check"
rm -rf "$work"

# List each file with its checksum and source
# The first two columns read with sha256sum -c.
say "writing the MANIFEST"
{
  echo "# Hand-off files of both steppings, written by scripts/handoff.sh"
  echo "# sha256  file  source"
  (cd "$out" && find . -type f ! -name "MANIFEST*" | sed 's|^\./||' | sort | xargs -P "$threads" -n 4 sha256sum) |
    sort -k2 | while read -r sum file; do
      echo "$sum  $file  ${source[$file]:-unknown}"
    done
} > "$out/MANIFEST.tmp"
if grep -q '  unknown$' "$out/MANIFEST.tmp"; then
  fail "files without a source in $out/MANIFEST.tmp"
fi
stop_on_failures "at the MANIFEST"
mv "$out/MANIFEST.tmp" "$out/MANIFEST"
say "$(grep -vc '^#' "$out/MANIFEST") files in $out, listed in MANIFEST"
