#!/bin/sh
# Build the datapath unit testbench with Verilator and run it on every test case.
# Usage: run.sh [lanes [case ...]]; builds under $BUILD (default /var/cache/dpde-build/datapath).
# A case name with a suffix such as single+reset_at=30000 passes the plusarg.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lanes=${1:-2}
[ $# -gt 0 ] && shift
cases=${*:-"workload single zero fullscale partial single+reset_at=30000 single+reset_at=55340"}
build=${BUILD:-/var/cache/dpde-build/datapath}/lanes$lanes
mkdir -p "$build"

# The lane count is a package parameter, so other counts build from a copy.
sed "s/parameter int GRAM_LANES = [0-9]*;/parameter int GRAM_LANES = $lanes;/" \
  "$root/rtl/dpde_pkg.sv" > "$build/dpde_pkg.sv"
grep -q "GRAM_LANES = $lanes;" "$build/dpde_pkg.sv"

rtl="dpde_icg dpde_multiplier dpde_product_sum dpde_capture dpde_accum_seq dpde_read_fanin dpde_coef_cache
     dpde_reflect_lane dpde_basis dpde_gram_lane dpde_gram_port dpde_datapath"
sources="$build/dpde_pkg.sv"
for module in $rtl; do sources="$sources $root/rtl/$module.sv"; done

verilator --binary --timing -j 4 -Wno-fatal --top-module tb_datapath \
  -Mdir "$build/obj" -o tb_datapath \
  $sources "$here/bench_ram_1rw.sv" "$here/bench_ram_1r1w.sv" "$here/tb_datapath.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# The throughput goal holds from two lanes up.
limit=
[ "$lanes" -ge 2 ] && limit=+capture_cycles_limit=55500

status=0
for name in $cases; do
  case_name=${name%%+*}
  plusargs=
  [ "$case_name" != "$name" ] && plusargs=+${name#*+}
  log="$build/$name.log"
  if "$build/obj/tb_datapath" +case="$root/tests/cases/$case_name" $limit $plusargs > "$log" 2>&1 \
     && grep -q "^PASS" "$log"; then
    echo "PASS $name lanes $lanes $(grep -h '^FIGURE' "$log")"
  else
    echo "FAIL $name lanes $lanes (see $log)"
    grep -h "ERROR" "$log" | head -5
    status=1
  fi
done
exit $status
