#!/usr/bin/env bash
# Scan shift simulation of a netlist: every chain, then the same run with each chain taken one flop longer, which
# must fail. Usage: scan_shift.sh NETLIST WORK_FOLDER
set -euo pipefail

netlist=$1
work=$2
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
here=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$here")

rm -rf "$work"
mkdir -p "$work"

# Chains as the netlist has them
python3 "$here/scan_chains.py" "$netlist" > "$work/chains.txt"
cat "$work/chains.txt"
plusargs=$(awk '{ printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3 }' "$work/chains.txt")

# Cells from Liberty, the clock gate from its own model, and the macros as empty shells, since shift never reads them
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -lib $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $work/macros.v"

sources=("$work/cells.v" "$work/macros.v" "$project/tb/models/sg13g2_slgcp_1.sv" "$netlist" "$here/scan_shift_tb.sv")
simulate="$project/tools/simulate_rtl.sh"

# Every chain must shift
"$simulate" scan_shift_tb "$work/shift.log" 1 "${sources[@]}" $plusargs || true
cat "$work/shift.log"
grep -q "^all 8 chains shift" "$work/shift.log" || { echo "scan shift failed"; exit 1; }

# With every length one too long, each chain must fail
"$simulate" scan_shift_tb "$work/skewed.log" 1 "${sources[@]}" $plusargs +skew=1 || true
if grep -q "^all 8 chains shift" "$work/skewed.log" || ! grep -q "8 of 8 chains failed" "$work/skewed.log"; then
  cat "$work/skewed.log"
  echo "scan shift passed chains one flop longer than they are"
  exit 1
fi
echo "scan shift fails, as it should, on chains one flop longer than they are"
