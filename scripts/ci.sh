#!/bin/bash
# The CI sequence: sign-off's quick checks, the flow through placement, the
# equivalence of the placed netlist, the early sign-off and the floorplan
# check. Every step runs; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

step design-files python3 scripts/design_files.py --check
step signoff-quick signoff run -j 4 signoff/dpde.toml --only lock,design,bench
step synthesis make synth
step floorplan make floorplan
step placement make place
step equivalence make equivalence
step signoff-early make early
step floorplan-targets make check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
