#!/bin/bash
# Hand-off views of both levels

set -euo pipefail
cd "$(dirname "$0")/.."
slice=${SLICE_BUILD:-build/epd_slice}
top=${TOP_BUILD:-build/epd}
views=${SLICE_VIEWS:-$slice/views}
out=${HANDOFF_DIR:-build/handoff}
rm -rf "$out"
mkdir -p "$out/epd_slice" "$out/epd"

# Write each level's netlist from its final database
for level in epd_slice epd; do
  build=$slice
  if [ $level = epd ]; then
    build=$top
  fi
  if [ ! -f "$build/final.odb" ]; then
    echo "handoff: FAIL: $build/final.odb is missing"
    exit 1
  fi
  echo "handoff: writing the $level netlist"
  # Leave out the cells without signal pins (fill, taps), which have no Liberty
  cat > "$out/$level/write.tcl" <<TCL
read_db $build/final.odb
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
write_verilog -remove_cells \$physical $out/$level/$level.v
if {"$level" eq "epd"} {
  write_abstract_lef $out/epd/epd.lef
}
TCL
  openroad -no_init -no_splash -exit "$out/$level/write.tcl" > "$out/$level/write.log" 2>&1
  rm "$out/$level/write.tcl" "$out/$level/write.log"
done

# Copy the layouts, parasitics, abstract, timing views and constraints
copy() {
  if [ ! -s "$1" ]; then
    echo "handoff: FAIL: $1 is missing or empty"
    exit 1
  fi
  cp "$1" "$2"
}
copy "$slice/final.gds" "$out/epd_slice/epd_slice.gds"
copy "$slice/final.spef" "$out/epd_slice/epd_slice.spef"
copy "$views/epd_slice.lef" "$out/epd_slice/epd_slice.lef"
for corner in ss tt ff; do
  copy "$views/epd_slice_$corner.lib" "$out/epd_slice/epd_slice_$corner.lib"
done
copy flow/sdc/epd_slice_func.sdc "$out/epd_slice/epd_slice_func.sdc"
copy flow/sdc/epd_slice_shift.sdc "$out/epd_slice/epd_slice_shift.sdc"
copy "$top/final.gds" "$out/epd/epd.gds"
copy "$top/final.spef" "$out/epd/epd.spef"
copy flow/sdc/epd_func.sdc "$out/epd/epd_func.sdc"
copy flow/sdc/epd_shift.sdc "$out/epd/epd_shift.sdc"

# List what was written
(cd "$out" && find . -type f ! -name "MANIFEST*" | sort | xargs sha256sum) > "$out/MANIFEST.tmp"
mv "$out/MANIFEST.tmp" "$out/MANIFEST"
echo "handoff: $(wc -l < "$out/MANIFEST") files in $out, listed in MANIFEST"
