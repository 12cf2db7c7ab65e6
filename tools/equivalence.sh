#!/bin/bash
# Prove a layout stage's netlist equal to the RTL with eqcheck.
# tools/equivalence.sh NETLIST WORK_DIR RTL_FILE..
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
shift 2
lib_dir=$PLATFORM_DIR/lib/NLDM
macros="fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64"

# eqcheck refuses links and inputs in its own folder, so the inputs are
# copied one folder below the real one.
rm -rf "$work"
mkdir -p "$work/in"

# Reference: the RTL as words, without the scan outputs that only the
# layout drives. The clock gate wrapper is taken as synthesis binds it, to
# the kit's gate cell, which is the latch and AND gate of the RTL in one cell.
rtl=()
for file in "$@"; do
  [[ $file == */dpde_icg.sv ]] || rtl+=("$file")
done
rtl+=("$(dirname "$0")/bindings/dpde_icg.sv")
libs=()
for file in $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*; do
  libs+=(--lib "$file")
done
for macro in $macros; do
  libs+=(--lib "$lib_dir/$macro.lib")
done
gatesyn ref --top dpde "${libs[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# candidate: the same port off a copy of the netlist
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r",\s*scan_out\b", "", header)
body = re.sub(r"^(\s*)output\s+(\[15:0\]\s+)?scan_out\s*;", r"\1wire \2scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(header + ";" + body)
PYTHON

cp -r "$(dirname "$netlist")/synth_stages" "$work/in/stages" 2>/dev/null || true

libraries=$(for file in $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,SLVT}_SS_*; do printf "'%s', " "$file"; done)
for macro in $macros; do
  libraries+="'$lib_dir/$macro.lib', "
done

# Scan is compared in functional mode, with its enable held low. The three
# clocks are asynchronous, so the control rule is off and crossings are left
# to the crossing check.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dpde'
verilog_design2_top: 'dpde'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk', 'tck']
reset: {rst_n: 0, reg_rst_n: 0, trst_n: 0}
reset_cycles: 8
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { status=$?; tail -20 run.log; echo "equivalence: not proved (exit $status)"; exit 1; }
grep -m1 "Verdict" run.log
