#!/usr/bin/env bash
# Landing checks. Every step runs and is counted, and the last line gives the totals.
set -u
cd "$(dirname "$0")/.."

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

# function
step lock signoff lock
step model-selftest make -s model-check
step cases-current make -s cases-check
step unit-benches make -s unit-check
step output-bound make -s check-output-bound
step candidate-transfers make -s check-candidate-transfers
step zero-spare make -s check-cand-output-zero-spare
step idle-gates make -s check-idle-gates
step function-top make -s function
step four-state-reset make -s check-four-state

step prism-accounting make -s prism-accounting

# tile through placement
step place-tile make -s place-tile
step equivalence-tile make -s equivalence-tile
step early-tile make -s early-tile
step floorplan-tile make -s check-floorplan-tile
step dont-use-placed make -s check-dont-use-placed

# the top placed on the routed tile's views, with its constraints and
# floorplan by data flow
step synth-top make -s synth-top
step place-top make -s place-top
step early-top make -s early-top
step floorplan-top make -s check-floorplan-top

# the 1.125 GHz grade's tile through placement, with its Vt step
step place-tile-1125 make -s GRADE=1125 place-tile
step equivalence-tile-1125 make -s GRADE=1125 equivalence-tile
step early-tile-1125 make -s GRADE=1125 early-tile
step floorplan-tile-1125 make -s GRADE=1125 check-floorplan-tile
step dont-use-placed-1125 make -s GRADE=1125 check-dont-use-placed

# the 1.125 GHz grade's top constraints on the synthesized netlist, which the
# grade lays out, with the views of the grade's routed tile
step route-tile-1125 make -s GRADE=1125 abstract-tile
step early-top-1125 make -s GRADE=1125 early-top-synth

# cell mix of both levels
step slvt-share make -s check-slvt TILE_NETLIST=build/flow/dsc_tile/dsc_tile.place.v TOP_NETLIST=build/flow/dsc_top/synth/dsc_top.v
step gated-flops make -s check-clock-gates TILE_NETLIST=build/flow/dsc_tile/dsc_tile.place.v TOP_NETLIST=build/flow/dsc_top/synth/dsc_top.v
step slvt-share-1125 make -s GRADE=1125 check-slvt TILE_NETLIST=build/flow/dsc_tile_1125/dsc_tile.place.v TOP_NETLIST=build/flow/dsc_top/synth/dsc_top.v

if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
