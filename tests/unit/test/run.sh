#!/bin/sh
# Build the TAP, BIST and macro wrapper testbench with Verilator and run it.
# Builds under $BUILD (default /var/cache/dpde-build/test).
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-/var/cache/dpde-build/test}/verilator
mkdir -p "$build"

cd "$root"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_test \
  -Mdir "$build/obj" -o tb_test -f "$here/files.f" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

log="$build/run.log"
if "$build/obj/tb_test" > "$log" 2>&1 && grep -q "all checks passed" "$log"; then
  echo "PASS test $(grep -h '^bist_cycles' "$log")"
else
  echo "FAIL test (see $log)"
  grep -h "^FAIL" "$log" | head -10
  exit 1
fi
