#!/bin/sh
# Timing session on a project script in laypnr, for the project's own checks.
# usage: tools/timing_session.sh SCRIPT LOG
set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 SCRIPT LOG" >&2
  exit 2
fi
mkdir -p "$(dirname "$2")"

"${LAYOUT:-laypnr}" -exit -no_splash -threads "${THREADS:-4}" "$1" > "$2" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$2"
fi
exit $status
