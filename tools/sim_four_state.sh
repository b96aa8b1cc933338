#!/bin/sh
# Four-state simulation with Poppy, for the project's own checks.
# usage: tools/sim_four_state.sh -t TOP -l LOG [-p +PLUSARG]... [-s SECONDS] FILE...
set -u

top=""
log=""
plusargs=""
seconds=600
while getopts "t:l:p:s:" option; do
  case $option in
    t) top=$OPTARG ;;
    l) log=$OPTARG ;;
    p) plusargs="$plusargs $OPTARG" ;;
    s) seconds=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ -z "$top" ] || [ -z "$log" ] || [ $# -eq 0 ]; then
  echo "usage: $0 -t TOP -l LOG [-p +PLUSARG]... [-s SECONDS] FILE..." >&2
  exit 2
fi
mkdir -p "$(dirname "$log")"

# Cell models run without their specify blocks, so the netlist is simulated without delays.
# shellcheck disable=SC2086
timeout "$seconds" "${SIMULATOR:-poppy}" sim --top "$top" -nospecify --threads 1 "$@" $plusargs > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "simulation stopped after $seconds s" >> "$log"
fi
exit $status
