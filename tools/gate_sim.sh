#!/bin/bash
# Bench run in poppy for the gate-level checks: tools/gate_sim.sh FILE_LIST TOP SEED [PLUSARGS..]
# Four states from X. -nospecify drops the cell models' paths and timing
# checks, which are all zero, so the netlist runs as ideal gates.
set -euo pipefail

files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --threads 4 --build-threads 4 "$@"
