#!/usr/bin/env bash
# Gate-level simulation
set -euo pipefail

# Arguments: file list, top module, then plusargs
# GATE_SIM_THREADS pins the threads, and GATE_SIM_VCD, where set, names a dump of the whole design.
list=$1
top=$2
shift 2
threads=${GATE_SIM_THREADS:-2}
dump=()
if [ -n "${GATE_SIM_VCD:-}" ]; then
  dump=(-vcd "$GATE_SIM_VCD")
fi

# Four states, with the kit's cell models and their timing left out
exec poppy sim --threads "$threads" --build-threads "$threads" -nospecify --timescale 1ns/1ps \
  "${dump[@]}" -f "$list" --top "$top" "$@"
