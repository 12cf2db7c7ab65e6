#!/bin/bash
# The CI sequence: release 1.0's bench with its BIST request parts patched
# in a copy, sign-off's quick checks with the mutants, the flow through
# placement and its Vt mix, the equivalence of the placed netlist, the early
# sign-off and the floorplan check, then release 1.1's patched sources with
# its configuration's lock, design and bench checks, and the speed grade's
# lock, design and bench checks and its flow through placement with the same
# checks, and the spare cell layout's lock and design checks and its flow
# through placement with its equivalence and floorplan check, and release
# 1.4's patched sources with their lock, design and bench checks.
# The spare layout's bench is release 1.1's, which that step already runs.
# The spare layout's early sign-off and release 1.4's layout are left to
# make signoff, which keeps CI within 20 minutes. Every step runs unless a step it needs has
# failed; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
declare -A outcome
log_dir=build/ci
mkdir -p "$log_dir"

# parallel checks of the sign-off command, up to 8; release 1.4's bench
# alone takes 280 s of simulation
ci_jobs=$(nproc)
[ "$ci_jobs" -le 8 ] || ci_jobs=8

# step NAME NEEDED_STEPS COMMAND..
step() {
  local name=$1 needed=$2
  shift 2
  for other in $needed; do
    if [ "${outcome[$other]}" != pass ]; then
      failed=$((failed + 1))
      outcome[$name]=fail
      echo "FAIL $name (not run: $other failed)"
      return
    fi
  done
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    outcome[$name]=pass
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    outcome[$name]=fail
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

step design-files "" python3 scripts/design_files.py --check
step bench-sources "" make bench-tree
step signoff-quick "bench-sources" signoff run -j "$ci_jobs" signoff/dpde.toml --only lock,design,bench,coverage,mutants
step synthesis "" make synth
step floorplan "synthesis" make floorplan
step placement "floorplan" make place
step vt-mix "placement" make vt-mix
step equivalence "placement" make equivalence
step signoff-early "placement" make early
step floorplan-targets "placement" make check-floorplan
step eco-sources "" make eco-tree
step eco-signoff-quick "eco-sources" signoff run -j "$ci_jobs" signoff/dpde_eco.toml --only lock,design,bench --out build/signoff/dpde_eco_ci
step fast-design "eco-sources" make fast-design
step fast-signoff-quick "fast-design" signoff run -j "$ci_jobs" signoff/dpde_fast.toml --only lock,design,bench --out build/signoff/dpde_fast_ci
step fast-placement "fast-design" make fast-place
step fast-equivalence "fast-placement" make fast-equivalence
step fast-signoff-early "fast-placement" make fast-early
step fast-floorplan-targets "fast-placement" make fast-check-floorplan
step spare-check-tests "" python3 tests/unit/spares/test_spares.py
step spare-signoff-quick "eco-sources" signoff run -j "$ci_jobs" signoff/dpde_spare.toml --only lock,design --out build/signoff/dpde_spare_ci
step spare-placement "eco-sources" make spare-place
step spare-equivalence "spare-placement" make spare-equivalence
step spare-floorplan-targets "spare-placement" make spare-check-floorplan
step metal-sources "" make metal-tree
step metal-signoff-quick "metal-sources" signoff run -j "$ci_jobs" signoff/dpde_metal.toml --only lock,design,bench --out build/signoff/dpde_metal_ci

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
