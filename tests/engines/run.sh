#!/bin/sh
# Top-level bench at another engine count than the RTL's default: workload and
# fullrate runs on a copy of the RTL.
# Usage: ENGINES=N tests/engines/run.sh [BUILD_DIR]   (N defaults to 3; build/engines under the repository)
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${1:-$ROOT/build/engines}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ENGINES=${ENGINES:-3}

mkdir -p "$BUILD/rtl"
rm -f "$BUILD"/rtl/*.sv
FILES=$(cd "$ROOT" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SOURCES=""
for file in $FILES; do
  cp "$ROOT/$file" "$BUILD/rtl/"
  SOURCES="$SOURCES $BUILD/rtl/$(basename "$file")"
done

# Engine count in the copied top only
sed -i "s/parameter int NUM_ENGINES = [0-9]*/parameter int NUM_ENGINES = $ENGINES/" "$BUILD/rtl/oropesa_isp.sv"
if ! grep -q "parameter int NUM_ENGINES = $ENGINES" "$BUILD/rtl/oropesa_isp.sv"; then
  echo "NUM_ENGINES default not found in rtl/oropesa_isp.sv"
  exit 1
fi

BENCH_SOURCES="+define+FUNCTIONAL \
  $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v $KIT/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $KIT/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $KIT/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $ROOT/tb/models/sg13g2_slgcp_1.sv $SOURCES \
  $ROOT/tb/axi_memory.sv $ROOT/tb/ft_traffic.sv $ROOT/tb/oropesa_tb.sv"

# The workload run fails when pix_ready drops at sensor timing. At full rate
# the search may fall behind the input, so only the block period is reported.
status=0
cd "$ROOT"
for run in "+test=workload" "+test=fullrate +block_cycles_limit=0"; do
  name=$(echo "$run" | sed 's/+test=\([a-z_]*\).*/\1/')
  # shellcheck disable=SC2086
  "$ROOT/tools/simulate_rtl.sh" oropesa_tb "$BUILD/$name.log" 1 $BENCH_SOURCES $run +period_ns=9.708 || true
  grep -E "^(FIGURE|IR output)" "$BUILD/$name.log" | sed "s/^/$name: /"
  if [ "$(grep -v '^- ' "$BUILD/$name.log" | grep -c 'BENCH PASS')" -ne 1 ] || grep -q "BENCH FAIL" "$BUILD/$name.log"; then
    grep -v '^- ' "$BUILD/$name.log" | tail -8
    echo "$name: FAIL at $ENGINES engines"
    status=1
  else
    echo "$name: PASS at $ENGINES engines"
  fi
done
exit $status
