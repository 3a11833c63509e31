#!/usr/bin/env bash
# Color path unit test, on the RTL and on its Yosys reading
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$(mktemp -d)}"
simulate="$root/tools/simulate_rtl.sh"
mkdir -p "$build"

units=("$root/rtl/clock_gate.sv" "$root/rtl/skid_buffer.sv" "$root/rtl/color_interpolate.sv"
  "$root/rtl/color_crosstalk.sv" "$root/rtl/color_path.sv")
cell_model="$root/tb/models/sg13g2_slgcp_1.sv"
bench="$here/tb_color_path.sv"

# Netlist
# The sign-off mutation check simulates the RTL as Yosys writes it back, so we
# run the same cases on that reading.
yosys -q -l "$build/netlist.yosys.log" -p "read_verilog -sv -lib $cell_model; \
  read_slang --top color_path -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions ${units[*]}; \
  setattr -unset keep_hierarchy -unset keep; setattr -mod -unset keep_hierarchy -unset keep; \
  proc; flatten; chformal -remove; delete t:\$print t:\$scopeinfo; tribuf; \
  opt_expr -mux_undef -mux_bool; opt_clean; opt_reduce -fine; wreduce; \
  opt_expr -mux_undef -mux_bool; opt_clean; wreduce; opt_clean; pmuxtree; bwmuxmap; \
  write_verilog -noattr $build/color_path_netlist.v" > /dev/null 2>&1 || { cat "$build/netlist.yosys.log"; exit 1; }

rtl_sources=("$cell_model" "${units[@]}" "$bench")
netlist_sources=("$cell_model" "$build/color_path_netlist.v" "$bench")

# Lint of both readings
# Verilator refuses either reading on a default warning, as its builds did before
# the runs moved to the simulator. Yosys writes a variable part-select that
# reaches outside its vector, so SELRANGE stays fatal on the netlist while the
# writer's width and flattening warnings are waived.
verilator --lint-only --timing --timescale 1ns/1ps --top-module tb_color_path \
  "${rtl_sources[@]}" > "$build/rtl.lint.log" 2>&1 || { cat "$build/rtl.lint.log"; exit 1; }
verilator --lint-only --timing --timescale 1ns/1ps --top-module tb_color_path \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNOPTFLAT \
  "${netlist_sources[@]}" > "$build/netlist.lint.log" 2>&1 || { cat "$build/netlist.lint.log"; exit 1; }

passed=0
failed=0

run_case() {
  local reading="$1" name="$2" frames="$3" gap="$4" stall="$5" seed="$6"
  shift 6
  local generator_options=() bench_options=()
  for option in "$@"; do
    case "$option" in
      +*) bench_options+=("$option") ;;
      *) generator_options+=("$option") ;;
    esac
  done
  python3 "$here/make_beats.py" --seed "$seed" --frames "$frames" \
    --stimulus "$build/$name.stimulus.hex" --expected "$build/$name.expected.hex" "${generator_options[@]}" > "$build/$name.reference.log"
  local beats
  beats=$(wc -l < "$build/$name.stimulus.hex")
  local sources=("${rtl_sources[@]}")
  if [ "$reading" = netlist ]; then
    sources=("${netlist_sources[@]}")
  fi
  "$simulate" --timescale=1ns/1ps tb_color_path "$build/$name.$reading.log" "$seed" "${sources[@]}" \
    +stimulus="$build/$name.stimulus.hex" +expected="$build/$name.expected.hex" \
    +beats="$beats" +gap="$gap" +stall="$stall" "${bench_options[@]}"
}

check() {
  local name="$1"
  shift
  for reading in rtl netlist; do
    if run_case "$reading" "$name" "$@"; then
      passed=$((passed + 1))
      echo "PASS $name ($reading): $(grep 'input beats' "$build/$name.$reading.log")"
    else
      failed=$((failed + 1))
      echo "FAIL $name ($reading)"
      tail -n 15 "$build/$name.$reading.log"
    fi
  done
}

# Small frames of every kind, back to back, with gaps and stalls
check small "64x8:random,64x8:ramp,64x12:stripes,96x8:bars,64x8:flat,64x8:full,128x8:edges,64x16:scene" 30 30 11
check small_heavy_stall "64x8:random,64x8:edges,64x12:random" 10 80 12

# Sensor width
check wide "1600x8:random,1600x8:edges,1600x12:scene" 20 40 13

# Full rate: one input beat every cycle
check full_rate "64x8:random,1600x8:ramp,64x8:stripes,1600x8:random" 0 0 14

# Reset with beats in flight, then the stream again from its start
check mid_reset "64x8:random,64x8:scene" 20 30 17 +reset_beat=300

# Four-state run: no unknown reaches a taken beat or a handshake
if python3 "$here/make_beats.py" --seed 16 --frames "64x8:random,64x8:scene,96x12:edges" \
    --stimulus "$build/four_state.stimulus.hex" --expected "$build/four_state.expected.hex" > /dev/null \
  && "$simulate" --timescale=1ns/1ps tb_color_path "$build/four_state.log" 16 "${rtl_sources[@]}" \
    +stimulus="$build/four_state.stimulus.hex" +expected="$build/four_state.expected.hex" \
    +beats="$(wc -l < "$build/four_state.stimulus.hex")" +gap=20 +stall=30 \
  && grep -q "PASS tb_color_path" "$build/four_state.log"; then
  passed=$((passed + 1))
  echo "PASS four_state: $(grep 'input beats' "$build/four_state.log")"
else
  failed=$((failed + 1))
  echo "FAIL four_state"
  tail -n 15 "$build/four_state.log" 2>/dev/null || true
fi

# The bench must reject a corrupted expectation on either reading
for reading in rtl netlist; do
  if run_case "$reading" corrupted "64x8:random,64x8:ramp" 20 20 15 --corrupt; then
    failed=$((failed + 1))
    echo "FAIL corrupted ($reading): the bench passed a wrong expected beat"
  else
    passed=$((passed + 1))
    echo "PASS corrupted ($reading): $(grep -m1 'ERROR' "$build/corrupted.$reading.log")"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
