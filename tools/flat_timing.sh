#!/bin/bash
# Flat timing of the final layout in laypnr for the hand-off checks:
# tools/flat_timing.sh SCRIPT LOG, with the script's settings in the
# environment. Fails on a non-zero exit or on any warning or error beyond
# the fill and tap cells, which have no timing, and the missing LEF, which
# timing does not need.
set -uo pipefail

script=$1
log=$2
laypnr -exit -no_splash -threads 4 "$script" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "laypnr exit $status, see $log"
  exit 1
fi
unexpected=$(grep -E '^\[(WARNING|ERROR)' "$log" \
  | grep -vE '^\[WARNING STA-0198\] .* (FILLER|TAPCELL)[A-Za-z0-9_]* is neither a module nor a library cell' \
  | grep -vE '^\[WARNING LPN-0068\] No LEF has been read')
if [ -n "$unexpected" ]; then
  echo "unexpected messages in $log:"
  echo "$unexpected" | head -5
  exit 1
fi
