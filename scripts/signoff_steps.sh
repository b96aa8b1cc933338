#!/usr/bin/env bash
# Sign-off of every level from the sources: layout to GDS, the sign-off
# command on the tile and the top, and the project's own checks. Every step runs
# and is counted, and the last line gives the totals. A sign-off run whose
# verdict is SIGNOFF OPEN, with every miss listed in signoff/pending, is
# counted as open rather than passed or failed.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
tile_netlist=build/flow/dsc_tile/final/dsc_tile.v
top_netlist=build/flow/dsc_top/final/dsc_top.v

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

# layout of both levels, with the congestion of the placed top and the pictures
step layout make -s final-tile abstract-tile final-top route-top pictures final-pictures

# sign-off, the tile first since the top's levels check reads its report; each
# run writes its figures into runs/signoff.csv, which is committed with the
# results.
signoff_step signoff-tile signoff/dsc_tile.toml
signoff_step signoff-top signoff/dsc_top.toml

# worst paths of each level and mode, for the run record
step worst-paths bash -c 'for level in dsc_tile dsc_top; do python3 scripts/path_excerpt.py build/signoff/$level > build/signoff/$level.paths.txt || exit 1; cat build/signoff/$level.paths.txt; done'

# the output buffer's bound in every top-level run, the port's transfers
# against release 1.3, the zero-spare pattern, and each of them failing on a
# copy with one credit
step output-bound make -s check-output-bound
step candidate-transfers make -s check-candidate-transfers
step zero-spare make -s check-cand-output-zero-spare
step output-bound-faults make -s check-output-bound-faults

# every unit's clock gate closed while the core is idle, and the check failing
# on a copy whose walker keeps its gate open
step idle-gates make -s check-idle-gates
step idle-gates-fault make -s check-idle-gates-fault

# project checks on the final netlists of both levels
step four-state-reset make -s check-four-state
step stall-hold make -s check-stall-hold TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist
step slvt-share make -s check-slvt TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist
step gated-flops make -s check-clock-gates TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist
step scan-shift make -s check-scan SCAN_NETLISTS="$top_netlist $tile_netlist"
step flat-timing make -s check-flat-timing
step idle-power make -s check-idle-power
step floorplan make -s check-floorplan
step floorplan-routed make -s check-floorplan-routed
step hold-buffers make -s check-hold-buffers
step dont-use make -s check-dont-use

if [ $open -ne 0 ]; then
  echo "open steps: ${open_steps[*]}"
fi
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
