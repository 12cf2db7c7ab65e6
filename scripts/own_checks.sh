#!/bin/bash
# The project's own checks of the final layout and its views: one verdict
# line each, and exit 1 when any fails. [BUILD=build/dpde] scripts/own_checks.sh LOG_DIR
set -uo pipefail
log_dir=$1
build=${BUILD:-build/dpde}
mkdir -p "$log_dir"
failed=0

# NAME TARGET PATTERN: run one make target; its last line that matches
# PATTERN is the detail, and a missing one fails the check
check() {
  local name=$1 target=$2 pattern=$3 verdict detail
  if make --no-print-directory $target > "$log_dir/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  detail=$(grep -E "$pattern" "$log_dir/$name.log" | tail -1 | sed -E 's/^(PASS|FAIL) //')
  if [ -z "$detail" ]; then
    verdict=FAIL
    detail="no result line, see $log_dir/$name.log"
  fi
  [ $verdict = PASS ] || failed=1
  echo "$verdict $name: $detail"
}

final=GATE_NETLIST=$build/6_final.v
check scan_shift "gate-scan $final" '^(PASS|FAIL) gate scan'
check bist "gate-bist $final" '^(PASS|FAIL) gate bist'
check reset "gate-reset $final" '^(PASS|FAIL) gate reset'
check core_skew core-skew '^skew '
check hold_share hold-share 'hold buffers'
check slvt_share vt-share 'SLVT'
check floorplan check-final '[0-9]+ passed, [0-9]+ failed'
[ -n "${SPARE_TABLE:-}" ] && check spare_cells spare-cells '^(PASS|FAIL) spare cells'
[ -n "${REPEAT_CHECK:-}" ] && check repeat_long repeat-long '^(PASS|FAIL) repeat_long'

# the hand-off views and their checks, a line for each
if make --no-print-directory handoff > "$log_dir/handoff.log" 2>&1; then
  echo "PASS handoff: $(grep -c . "$log_dir/handoff.log") lines, views in $build/handoff"
else
  echo "FAIL handoff: see $log_dir/handoff.log"
  failed=1
fi
if ! make --no-print-directory handoff-check > "$log_dir/handoff_check.log" 2>&1; then
  failed=1
fi
lines=$(grep -E '^(PASS|FAIL) ' "$log_dir/handoff_check.log")
if [ -z "$lines" ]; then
  echo "FAIL handoff_check: no verdict, see $log_dir/handoff_check.log"
  failed=1
else
  echo "$lines" | sed -E 's/^(PASS|FAIL) /\1 handoff_check: /'
  echo "$lines" | grep -q '^FAIL' && failed=1
fi

echo "own checks: $([ $failed = 0 ] && echo PASS || echo FAIL)"
exit $failed
