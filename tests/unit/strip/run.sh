#!/usr/bin/env bash
# Strip buffer unit test: runs each case of the testbench in the simulator.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${STRIP_BUILD:-/var/cache/oropesa-build/strip/unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for f in "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$f" ]; then
    echo "missing SRAM model $f"
    exit 1
  fi
done

mkdir -p "$build"
sources=(+define+FUNCTIONAL "$repo/rtl/sram_sp_1024x64.sv" "$repo"/rtl/strip_*.sv
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$repo/tests/unit/strip/tb_strip_buf.sv")

passed=0
failed=0

run_case() {
  local name=$1
  local expect=$2
  shift 2
  local options=()
  while [[ $# -gt 0 && $1 == --* ]]; do
    options+=("$1")
    shift
  done

  # The bench seeds $urandom in its initial block alone, and the simulator gives each always block a generator
  # of its own, drawn from the run's seed. The run takes the case's +seed, so the ready draws follow it.
  local seed=1 argument
  for argument in "$@"; do
    case $argument in
      +seed=*) seed=${argument#+seed=} ;;
    esac
  done

  local log="$build/$name.log"
  "$repo/tools/simulate_rtl.sh" "${options[@]}" tb_strip_buf "$log" "$seed" "${sources[@]}" "$@" || true
  local result=FAIL
  if grep -q '^PASS$' "$log"; then
    result=PASS
  fi
  if [ "$result" = "$expect" ]; then
    passed=$((passed + 1))
    echo "ok    $name: $(grep '^cycles' "$log" || echo 'no summary')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (expected $expect)"
    grep -iE 'error|fail|cycles' "$log" | head -8
  fi
}

# Sensor timing: 800 active and 500 idle cycles a line at 1600 wide, sinks ready, no stall allowed.
run_case sensor_timing PASS +frames=sensor +blank=500 +check_stalls=1
# Full rate without blanking, off frames only, sinks ready, no stall allowed.
run_case full_rate_off PASS +frames=off +check_stalls=1
# Mixed geometry and frame types at sensor timing.
run_case mixed_sensor PASS +blank=500
# Full rate with random back-pressure on every sink.
run_case backpressure PASS +cw_ready=60 +wr_ready=50 +lb_ready=40 +ob_ready=70 +seed=7
# Long write stalls with random input gaps.
run_case write_stalls PASS +gap=1 +wr_ready=5 +cw_ready=80 +ob_ready=30 +seed=3
# Registers without reset start from random values, with back-pressure on every sink.
run_case random_start PASS --random-start=strip_buf:5 +cw_ready=60 +wr_ready=50 +lb_ready=40 +ob_ready=70 +seed=11
# The checker must catch a wrong window pixel and a wrong write.
run_case checker_window_fault FAIL +corrupt=1 +frames=off

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
