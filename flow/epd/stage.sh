#!/bin/bash
# Content-stamped top stage

set -euo pipefail
name=$1
inputs=$2
shift 2

build=${TOP_BUILD:?}
stamp=$build/$name.stamp
log=$build/logs/$name.log
mkdir -p "$build/logs" "$build/reports"

# Hash the command and the inputs
hash=$( {
  printf '%s\n' "$*"
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "stage $name: missing input $file" >&2
      exit 1
    fi
    printf '%s ' "$file"
    sha256sum < "$file"
  done
} | sha256sum | cut -c1-64 )

# Skip a stage whose stamp holds the same hash
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: up to date"
  exit 0
fi

# Take a stage as current without running it, where a change of the stage
# definitions leaves what it makes as it is (STAGE_RESTAMP=1)
if [ "${STAGE_RESTAMP:-0}" = 1 ]; then
  echo "$hash" > "$stamp"
  echo "stage $name: restamped, not run"
  exit 0
fi

# Run the stage and show its progress lines
rm -f "$stamp"
echo "stage $name: running, log in $log"
start=$(date +%s)
set +e
"$@" 2>&1 | tee "$log" | { grep --line-buffered -E '^(top|views|slice):' || true; }
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ]; then
  tail -n 30 "$log"
  echo "stage $name: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "$hash" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
