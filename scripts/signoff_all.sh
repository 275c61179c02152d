#!/bin/bash
# Sign off A0 and B0 at both levels, then run the project's own checks
#
# Order:
#   1. the A0 slice, to its GDS; everything else starts from it
#   2. beside each other: the top's flow, the A0 slice's sign-off, and the
#      B0 slice (ECO, views, synthesis of the B0 RTL, sign-off)
#   3. beside each other: the A0 top's and the B0 top's sign-offs, since
#      each reads its slice's sign-off run
#   4. flat timing of both steppings, the base-layer XORs, the bad inputs of
#      the B0 checks, the project's checks and the scan and four-state
#      simulations
# Every step runs whose inputs were built, and the script fails if any step
# failed. Each step's output is in build/logs/signoff/STEP.log; the sign-off
# verdicts are repeated here.

set -u
make_cmd=${MAKE:-make}
logs=build/logs/signoff
mkdir -p "$logs"
status=0

step() {
  local name=$1
  shift
  echo "signoff_all: $name started at $(date +%T)"
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  grep -h '^SIGNOFF ' "$logs/$name.log" | sed "s/^/signoff_all: $name: /"
  if [ "$code" -ne 0 ]; then
    echo "signoff_all: $name FAILED (exit $code) at $(date +%T), log in $logs/$name.log"
    return 1
  fi
  echo "signoff_all: $name ended at $(date +%T)"
}

# Wait for background steps, by name
wait_all() {
  local failed=0
  local name
  for name in "$@"; do
    if ! wait "${pids[$name]}"; then
      failed=1
      results[$name]=failed
    else
      results[$name]=ok
    fi
  done
  return $failed
}

declare -A pids results

# 1. The A0 slice
if ! step a0-slice-flow "$make_cmd" gds; then
  echo "signoff_all: FAIL, the A0 slice did not build, so nothing else can run"
  exit 1
fi

# 2. The top's flow, the A0 slice's sign-off and the B0 slice
step a0-top-flow "$make_cmd" epd & pids[a0-top-flow]=$!
step a0-slice-signoff "$make_cmd" signoff-slice & pids[a0-slice-signoff]=$!
step b0-slice "$make_cmd" b0-signoff-slice & pids[b0-slice]=$!
wait_all a0-top-flow a0-slice-signoff b0-slice || status=1

# 3. Both tops' sign-offs
started=()
if [ "${results[a0-top-flow]}" = ok ]; then
  step a0-top-signoff "$make_cmd" signoff-top & pids[a0-top-signoff]=$!
  started+=(a0-top-signoff)
  if [ -f build/b0_slice/gds.stamp ] && [ -f build/b0_slice/views.stamp ]; then
    step b0-top "$make_cmd" b0-signoff-top & pids[b0-top]=$!
    started+=(b0-top)
  else
    echo "signoff_all: b0-top FAILED, not run: the B0 slice's GDS or views were not built"
    status=1
  fi
  wait_all "${started[@]}" || status=1
else
  echo "signoff_all: a0-top-signoff and b0-top FAILED, not run: the top's flow failed"
  status=1
fi

# 4. Flat timing, the XORs and the project's checks
for target in flat-timing b0-flat-timing b0-xor b0-top-xor b0-checks-bad \
  checks-slice checks-top scan-shift reset-x; do
  step "$target" "$make_cmd" "$target" || status=1
done

if [ "$status" -ne 0 ]; then
  echo "signoff_all: FAIL, see the steps above"
else
  echo "signoff_all: every step ended without an error"
fi
exit $status
