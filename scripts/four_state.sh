#!/usr/bin/env bash
# Four-state reset simulation of a netlist with the kit's cell and SRAM models, then the same run without the
# resets, which must fail. Usage: four_state.sh NETLIST WORK_FOLDER
set -euo pipefail

netlist=$1
work=$2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$work"
mkdir -p "$work"
cat > "$work/files.f" <<FILES
+define+FUNCTIONAL
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$netlist
$here/four_state_tb.sv
FILES

"$here/../tools/simulate.sh" "$work/files.f" four_state_tb "$work/reset.log" || true
grep -v "^\s*$" "$work/reset.log" | tail -14
grep -q "^no handshake output unknown after reset" "$work/reset.log" || { echo "four-state reset failed"; exit 1; }

"$here/../tools/simulate.sh" "$work/files.f" four_state_tb "$work/no_reset.log" +skip_reset || true
if grep -q "^no handshake output unknown after reset" "$work/no_reset.log"; then
  echo "four-state reset passed a run in which no reset was applied"
  exit 1
fi
echo "four-state reset fails, as it should, when no reset is applied"
