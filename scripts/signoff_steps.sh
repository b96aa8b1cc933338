#!/usr/bin/env bash
# Sign-off of every level of both speed grades from the sources: layout to
# GDS, the sign-off command on each tile and top, and the project's own
# checks. Every step runs and is counted, and the last line gives the totals.
# A sign-off run whose verdict is SIGNOFF OPEN, with every miss listed in
# signoff/pending, is counted as open rather than passed or failed.
#
# Both grades lay out the base's synthesized netlists, so synthesis runs
# first. Each grade then runs its layout, sign-off and checks in a pipeline
# of its own, side by side with the other, and the RTL checks, which are the
# same for both grades, run once.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
grades=${SIGNOFF_GRADES:-"base 1125"}
mkdir -p build/signoff

passed=0
open=0
failed=0
failures=()
open_steps=()

count() {
  local name=$1 verdict=$2 seconds=$3
  case "$verdict" in
    PASS) passed=$((passed + 1)) ;;
    OPEN) open=$((open + 1)); open_steps+=("$name") ;;
    *) failed=$((failed + 1)); failures+=("$name"); verdict=FAIL ;;
  esac
  echo "--- $name: $verdict ($seconds s)"
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    count "$name" PASS $((SECONDS - start))
  else
    count "$name" FAIL $((SECONDS - start))
  fi
}

# a sign-off run, judged by its verdict line
signoff_step() {
  local name=$1
  local config=$2
  local log=build/signoff/$name.log
  echo "=== $name"
  local start=$SECONDS
  # Each run rewrites runs/signoff.csv with its level's figures, so the
  # runs of the two pipelines take turns.
  flock build/signoff/record.lock signoff run "$config" --record -j "$jobs" > "$log" 2>&1
  tail -40 "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' "$log" | tail -1 | cut -d' ' -f2)
  count "$name" "${verdict:-FAIL}" $((SECONDS - start))
}

# every step of one grade: layout, sign-off of the tile and then the top,
# whose levels check reads the tile's report, and the checks on the final
# netlists
grade_steps() {
  local grade=$1
  local suffix= make_grade=
  if [ "$grade" != base ]; then
    suffix=_$grade
    make_grade=$grade
  fi
  local tile=dsc_tile$suffix top=dsc_top$suffix
  local tile_netlist=build/flow/$tile/final/dsc_tile.v
  local top_netlist=build/flow/$top/final/dsc_top.v
  local make="make -s GRADE=$make_grade"

  step layout$suffix $make final-tile abstract-tile final-top route-top pictures final-pictures
  step equivalence$suffix $make equivalence-tile
  signoff_step signoff-$tile signoff/$tile.toml
  signoff_step signoff-$top signoff/$top.toml
  step worst-paths$suffix bash -c "for level in $tile $top; do python3 scripts/path_excerpt.py build/signoff/\$level > build/signoff/\$level.paths.txt || exit 1; cat build/signoff/\$level.paths.txt; done"
  step stall-hold$suffix $make check-stall-hold TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist
  step slvt-share$suffix $make check-slvt TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist
  step gated-flops$suffix $make check-clock-gates TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist
  step scan-shift$suffix $make check-scan SCAN_NETLISTS="$top_netlist $tile_netlist"
  step flat-timing$suffix $make check-flat-timing
  step tester-paths$suffix $make tester-paths
  step clock-network$suffix $make check-clock-network
  step clock-network-signoff$suffix $make check-clock-network CLOCK_PARASITICS=signoff
  step idle-power$suffix $make check-idle-power
  step floorplan$suffix $make check-floorplan
  step floorplan-routed$suffix $make check-floorplan-routed
  step hold-buffers$suffix $make check-hold-buffers
  step dont-use$suffix $make check-dont-use
}

# A pipeline prints into its own log and leaves its counts in a file, which
# this shell adds up once every pipeline has ended.
run_grade() {
  local grade=$1
  passed=0 open=0 failed=0 failures=() open_steps=()
  grade_steps "$grade" > build/signoff/steps.$grade.log 2>&1
  printf '%s\n' "passed=$passed" "open=$open" "failed=$failed" \
    "failures=(${failures[*]:-})" "open_steps=(${open_steps[*]:-})" > build/signoff/steps.$grade.counts
}

# synthesis, which both grades lay out
step synthesis make -s synth-tile synth-top

if [ $failed -eq 0 ]; then
  for grade in $grades; do
    rm -f build/signoff/steps.$grade.counts
    run_grade "$grade" &
  done
  wait
  for grade in $grades; do
    echo "=== steps of grade $grade"
    cat build/signoff/steps.$grade.log
    if [ -f build/signoff/steps.$grade.counts ]; then
      total_passed=$passed total_open=$open total_failed=$failed
      total_failures=("${failures[@]}") total_open_steps=("${open_steps[@]}")
      # shellcheck disable=SC1090
      source build/signoff/steps.$grade.counts
      passed=$((total_passed + passed)) open=$((total_open + open)) failed=$((total_failed + failed))
      failures=("${total_failures[@]}" "${failures[@]}") open_steps=("${total_open_steps[@]}" "${open_steps[@]}")
    else
      count "grade-$grade" FAIL 0
    fi
  done
fi

# the output buffer's bound in every top-level run, the port's transfers
# against release 1.3, the zero-spare pattern, and each of them failing on a
# copy with one credit; the RTL is the same at every grade
step output-bound make -s check-output-bound
step candidate-transfers make -s check-candidate-transfers
step zero-spare make -s check-cand-output-zero-spare
step output-bound-faults make -s check-output-bound-faults

# every unit's clock gate closed while the core is idle, and the check failing
# on a copy whose walker keeps its gate open
step idle-gates make -s check-idle-gates
step idle-gates-fault make -s check-idle-gates-fault
step four-state-reset make -s check-four-state

if [ $open -ne 0 ]; then
  echo "open steps: ${open_steps[*]}"
fi
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
