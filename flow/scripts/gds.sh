#!/bin/bash
# GDS stream of a routed level

set -euo pipefail
build=${GDS_BUILD:-${SLICE_BUILD:?}}
design=${GDS_DESIGN:-epd_slice}
prefix=${GDS_PREFIX:-slice}
platform=${PLATFORM_DIR:?}
lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for flavour in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done
lefs="$lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef ${GDS_EXTRA_LEFS:-}"
gds="$gds ${GDS_EXTRA_FILES:-}"

# Write the KLayout technology beside the DEF
# KLayout reads the LEF paths relative to the DEF's folder. Written for any
# other folder, the stream loses its vias with only a warning.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files $lefs \
  --reference-dir "$build"
echo "$prefix: wrote klayout.lyt"

# Stream the routed DEF and merge the cells' layouts
# The stores have no layout in the kit, so their cells stay empty.
rm -f "$build/final.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$build/final.def" \
  -rd in_files="$gds" \
  -rd seal_file="" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/logs/gds_stream.log"

# Stop on a cell without layout or a lost via
if grep -E '^\[ERROR\]|[Ww]arning.*(via|VIA)' "$build/logs/gds_stream.log"; then
  echo "$prefix: the stream has errors"
  exit 1
fi
if [ ! -s "$build/final.gds" ]; then
  echo "$prefix: no final.gds written"
  exit 1
fi
echo "$prefix: wrote final.gds, $(du -m "$build/final.gds" | cut -f1) MB"
