#!/usr/bin/env bash
# Unit test of the AXI manager and the differencing unit
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/oropesa-build/axi/unit}
seed=${SEED:-1}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  if [ ! -f "$file" ]; then
    echo "missing SRAM model $file" >&2
    exit 1
  fi
done

mkdir -p "$build"
status=0
"$root/tools/simulate_rtl.sh" tb_axi "$build/tb_axi.log" "$seed" +define+FUNCTIONAL \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$root/tb/models/sg13g2_slgcp_1.sv" \
  "$root/rtl/oropesa_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/skid_buffer.sv" \
  "$root/rtl/sram_2p_512x32.sv" \
  "$root/rtl/axi_fifo.sv" \
  "$root/rtl/axi_mgr.sv" \
  "$root/rtl/ir_diff.sv" \
  "$here/axi_memory_model.sv" \
  "$here/axi_protocol_checker.sv" \
  "$here/tb_axi.sv" "$@" || status=$?
cat "$build/tb_axi.log"
exit "$status"
