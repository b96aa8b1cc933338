#!/usr/bin/env bash
# Sign-off of every level from the sources: layout to GDS, the sign-off command
# on the tile and then the top, and the project's own checks. Every step runs
# and is counted, and the last line gives the totals.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
tile_netlist=build/flow/dsc_tile/final/dsc_tile.v
top_netlist=build/flow/dsc_top/final/dsc_top.v

passed=0
failed=0
failures=()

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

# layout of both levels
step layout make -s final-tile abstract-tile final-top final-pictures

# sign-off, the tile first since the top's levels check reads its report; each
# run writes its figures into runs/signoff.csv, which is committed with the results
step signoff-tile signoff run signoff/dsc_tile.toml --record -j "$jobs"
step signoff-top signoff run signoff/dsc_top.toml --record -j "$jobs"

# worst paths of each level and mode, for the run record
step worst-paths bash -c 'for level in dsc_tile dsc_top; do python3 scripts/path_excerpt.py build/signoff/$level > build/signoff/$level.paths.txt || exit 1; cat build/signoff/$level.paths.txt; done'

# project checks on the final netlists
step four-state-reset make -s check-four-state
step stall-hold make -s check-stall-hold TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist
step slvt-share make -s check-slvt TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist
step gated-flops make -s check-clock-gates TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist
step scan-shift make -s check-scan SCAN_NETLISTS="$top_netlist $tile_netlist"
step flat-timing make -s check-flat-timing
step idle-power make -s check-idle-power
step floorplan make -s check-floorplan

if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
