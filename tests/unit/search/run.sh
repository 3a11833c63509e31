#!/usr/bin/env bash
# Unit test of motion_search and ref_rows at NUM_ENGINES = 2, 3 and 4
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${SEARCH_BUILD:-/var/cache/oropesa-build/search/unit}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
seed="${SEARCH_SEED:-1}"

for file in "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [[ ! -f "$file" ]]; then
    echo "missing SRAM model: $file" >&2
    exit 1
  fi
done

sources=(
  "$root/rtl/skid_buffer.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_sp_1024x64.sv"
  "$root/rtl/sad_engine.sv"
  "$root/rtl/best_update.sv"
  "$root/rtl/motion_search.sv"
  "$root/rtl/ref_rows.sv"
  "$root/tb/models/sg13g2_slgcp_1.sv"
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$here/tb_search.sv"
)

simulate() {
  local engines="$1"
  local log="$2"
  shift 2
  "$root/tools/simulate_rtl.sh" tb_search "$log" "$seed" +define+FUNCTIONAL -GNUM_ENGINES="$engines" \
    "${sources[@]}" +seed="$seed" "$@"
}

status=0
for engines in 2 3 4; do
  mkdir -p "$build/engines_$engines"
  log="$build/engines_$engines/run.log"
  if simulate "$engines" "$log"; then
    grep -E "^(cycles per block|schedule|checked|coverage|search)" "$log" || true
  else
    grep -m 40 -E "^(ERROR|FAIL|cycles per block|checked|coverage|search)" "$log" || tail -n 30 "$log"
    echo "unit test failed at NUM_ENGINES=$engines (log: $log)"
    status=1
  fi
done

# The bench must notice a corrupted reference byte
log="$build/engines_3/fault.log"
if simulate 3 "$log" +inject_fault; then
  echo "the bench passed with a corrupted reference byte (log: $log)"
  status=1
else
  echo "corrupted reference byte detected: $(grep -c '^ERROR' "$log") errors"
fi

exit "$status"
