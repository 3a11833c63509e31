#!/bin/bash
# Unit benches of the register port, pixel input and feedthrough.
# BUILD_DIR sets the scratch folder and SEEDS the seeds of the random benches.
set -u

here="$(cd "$(dirname "$0")" && pwd)"
rtl="$(cd "$here/../../../rtl" && pwd)"
simulate="$(cd "$here/../../../tools" && pwd)/simulate_rtl.sh"
build="${BUILD_DIR:-${TMPDIR:-/tmp}/oropesa-unit-cfg}"
seeds="${SEEDS:-1 2 3 4}"
failed=0

if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi
mkdir -p "$build"

# Verilator lint of one bench, which keeps the build's gate on default warnings: name, then its sources
lint_bench() {
  local name="$1"
  shift
  if ! verilator --lint-only --timing --timescale 1ns/1ps -Wno-ZERODLY --top-module "$name" "$@" \
      > "$build/$name.lint.log" 2>&1; then
    echo "FAIL $name lint, see $build/$name.lint.log"
    failed=1
    return 1
  fi
}

# Simulator run of one bench: name, seed, then its sources
simulate_bench() {
  local name="$1"
  local seed="$2"
  shift 2
  if "$simulate" --timescale=1ns/1ps "$name" "$build/$name.$seed.log" "$seed" "$@" \
      && grep -q "^PASS $name" "$build/$name.$seed.log"; then
    echo "PASS $name seed $seed"
  else
    echo "FAIL $name seed $seed, see $build/$name.$seed.log"
    failed=1
  fi
}


sources=("$rtl/skid_buffer.sv" "$here/tb_skid_buffer.sv")
if lint_bench tb_skid_buffer "${sources[@]}"; then
  simulate_bench tb_skid_buffer 1 "${sources[@]}"
fi

sources=("$rtl/skid_buffer.sv" "$rtl/ft_pipe.sv" "$here/tb_ft_pipe.sv")
if lint_bench tb_ft_pipe "${sources[@]}"; then
  simulate_bench tb_ft_pipe 1 "${sources[@]}"
fi

sources=("$rtl/oropesa_pkg.sv" "$here/sync_2ff_jitter.sv" "$rtl/reset_sync.sv" "$rtl/cfg_port.sv" "$rtl/cfg_regs.sv"
  "$here/tb_cfg_port.sv")
if lint_bench tb_cfg_port "${sources[@]}"; then
  for seed in $seeds; do
    simulate_bench tb_cfg_port "$seed" "${sources[@]}"
  done
fi

if [ -f "$here/tb_pix_in.sv" ]; then
  sources=("$rtl/skid_buffer.sv" "$rtl/pix_in.sv" "$here/tb_pix_in.sv")
  if lint_bench tb_pix_in "${sources[@]}"; then
    for seed in $seeds; do
      simulate_bench tb_pix_in "$seed" "${sources[@]}"
    done
  fi
else
  echo "FAIL tb_pix_in.sv missing"
  failed=1
fi

exit $failed
