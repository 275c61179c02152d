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
#      the B0 checks, the project's checks, the hand-off views (written from
#      this build, without remaking it) and the scan and four-state
#      simulations
# Every step runs whose inputs were built, and the script fails if any step
# failed. Each step's output is in build/logs/signoff/STEP.log; the sign-off
# verdicts are repeated here.

set -u
make_cmd=${MAKE:-make}
SIGNOFF_CMD=${SIGNOFF:-signoff}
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

# Record the host and the tools, for the run record
{
  echo "date: $(date -u +%FT%TZ)"
  echo "commit: $(git rev-parse HEAD 2>/dev/null || echo unknown)"
  echo "host: $(uname -srm)"
  echo "cores: $(nproc), memory: $(free -g | awk '/^Mem:/ {print $2}') GB"
  lscpu | grep -E '^(Model name|CPU family|Model|Stepping|Flags):'
  echo "openroad: $(openroad -version 2>&1 | head -1)"
  echo "yosys: $(yosys -V 2>&1 | head -1)"
  echo "signoff: $($SIGNOFF_CMD --version 2>&1 | head -1)"
} > "$logs/host.txt" 2>&1
grep -E '^(date|commit|host|cores|Model name):' "$logs/host.txt" | sed 's/^/signoff_all: /'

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

# 4. Flat timing, the XORs, the project's checks and the hand-off views
# Once every step so far has passed, every target here is built, so the three
# groups run beside each other (about 12 minutes in place of 35); after a
# failure they run one by one, so that no two makes remake the same stage.
group_flat=(flat-timing b0-flat-timing)
group_checks=(b0-xor b0-top-xor b0-checks-bad checks-slice checks-top handoff)
group_sims=(scan-shift reset-x)

run_group() {
  local failed=0
  local target
  for target in "$@"; do
    if [ "$target" = handoff ]; then
      step handoff "$make_cmd" handoff HANDOFF_TARGETS= || failed=1
    else
      step "$target" "$make_cmd" "$target" || failed=1
    fi
  done
  return $failed
}

if [ "$status" -eq 0 ]; then
  run_group "${group_flat[@]}" & pids[flat]=$!
  run_group "${group_checks[@]}" & pids[checks]=$!
  run_group "${group_sims[@]}" & pids[sims]=$!
  wait_all flat checks sims || status=1
else
  run_group "${group_flat[@]}" "${group_checks[@]}" "${group_sims[@]}" || status=1
fi

if [ "$status" -ne 0 ]; then
  echo "signoff_all: FAIL, see the steps above"
else
  echo "signoff_all: every step ended without an error"
fi
exit $status
