#!/usr/bin/env bash
# Four-state simulation of a netlist with the kit's cell models: simulate.sh FILE_LIST TOP LOG [PLUSARGS...]
# The timing blocks of the cell models are left out, so the run is zero-delay.
set -uo pipefail

list=$1
top=$2
log=$3
shift 3

wrapped="$log.files"
{ echo "-nospecify"; cat "$list"; } > "$wrapped"
poppy sim -f "$wrapped" --top "$top" --seed 1 --threads 4 "$@" > "$log" 2>&1
