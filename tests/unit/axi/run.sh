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

# Simulation with the given differencing unit: log, source, plusargs
simulate() {
  local log=$1
  local unit=$2
  shift 2
  "$root/tools/simulate_rtl.sh" tb_axi "$log" "$seed" +define+FUNCTIONAL \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$root/tb/models/sg13g2_slgcp_1.sv" \
    "$root/rtl/oropesa_pkg.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/skid_buffer.sv" \
    "$root/rtl/sram_2p_512x32.sv" \
    "$root/rtl/axi_fifo.sv" \
    "$root/rtl/axi_mgr.sv" \
    "$unit" \
    "$here/axi_memory_model.sv" \
    "$here/axi_protocol_checker.sv" \
    "$here/tb_axi.sv" "$@"
}

status=0
simulate "$build/tb_axi.log" "$root/rtl/ir_diff.sv" "$@" || status=$?
cat "$build/tb_axi.log"

# Bad input: a differencing unit whose rs_ready is high in reset must fail
bad="$build/ir_diff_ready_in_reset.sv"
sed "s/rs_ready <= 1'b0;/rs_ready <= 1'b1;/" "$root/rtl/ir_diff.sv" > "$bad"
if cmp -s "$bad" "$root/rtl/ir_diff.sv"; then
  echo "FAIL the bad copy of ir_diff.sv could not be made"
  status=1
elif simulate "$build/ready_in_reset.log" "$bad" && ! grep -q "^ERROR" "$build/ready_in_reset.log"; then
  echo "FAIL the testbench passes a differencing unit whose rs_ready is high in reset"
  status=1
elif grep -q "^ERROR.*in reset.*rs1_ready 1" "$build/ready_in_reset.log"; then
  echo "the testbench fails a differencing unit whose rs_ready is high in reset:"
  grep -m 1 "^ERROR" "$build/ready_in_reset.log"
else
  echo "FAIL the run of the bad copy failed for another reason, see $build/ready_in_reset.log"
  status=1
fi
exit "$status"
