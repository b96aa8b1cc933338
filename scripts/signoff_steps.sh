#!/usr/bin/env bash
# Sign-off of every level from the sources: layout to GDS with the ECO, the
# sign-off command on the tile and the tops, and the project's own checks. Every step runs
# and is counted, and the last line gives the totals. A sign-off run whose
# verdict is SIGNOFF OPEN, with every miss listed in signoff/pending, is
# counted as open rather than passed or failed.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}

passed=0
open=0
failed=0
failures=()
open_steps=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# a sign-off run, judged by its verdict line
signoff_step() {
  local name=$1
  local config=$2
  local log=build/signoff/$name.log
  echo "=== $name"
  local start=$SECONDS
  mkdir -p build/signoff
  signoff run "$config" --record -j "$jobs" 2>&1 | tee "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' "$log" | tail -1 | cut -d' ' -f2)
  case "$verdict" in
    PASS)
      passed=$((passed + 1))
      echo "--- $name: PASS ($((SECONDS - start)) s)" ;;
    OPEN)
      open=$((open + 1))
      open_steps+=("$name")
      echo "--- $name: OPEN ($((SECONDS - start)) s)" ;;
    *)
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name: FAIL ($((SECONDS - start)) s)" ;;
  esac
}

# layout of both levels, release 1.1's top, and the ECO on it that gives the delivered top
step layout make -s final-tile abstract-tile final-top eco-layout eco-pictures

# sign-off, the tile first since the tops' levels check reads its report; each
# run writes its figures into runs/signoff.csv, which is committed with the
# results. Release 1.1's top keeps its own run.
signoff_step signoff-tile signoff/dsc_tile.toml
signoff_step signoff-top signoff/dsc_top.toml
signoff_step signoff-top-eco signoff/dsc_top_eco.toml

# worst paths of each level and mode, for the run record
step worst-paths bash -c 'for level in dsc_tile dsc_top dsc_top_eco; do python3 scripts/path_excerpt.py build/signoff/$level > build/signoff/$level.paths.txt || exit 1; cat build/signoff/$level.paths.txt; done'

# project checks on the delivered netlists: the tile and the ECO's top
step four-state-reset make -s eco-check-four-state
step stall-hold make -s eco-check-stall-hold
step slvt-share make -s eco-check-slvt
step gated-flops make -s eco-check-clock-gates
step scan-shift make -s eco-check-scan
step flat-timing make -s eco-check-flat-timing
step idle-power make -s eco-check-idle-power
step floorplan make -s check-floorplan
step floorplan-routed make -s check-floorplan-routed
step floorplan-eco make -s eco-check-floorplan
step dont-use make -s eco-check-dont-use

if [ $open -ne 0 ]; then
  echo "open steps: ${open_steps[*]}"
fi
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
