#!/bin/sh
# The bench's noref run with many seeds, on both revisions, with the strip buffer's band release as it is and with
# its handshake term taken out (the release of releases 1.0 to 1.3). Every run with the term must pass and every run
# without it must fail with a wrong IR beat, or the script exits 1.
# Usage: tests/slot_release/run.sh [FIRST LAST [BUILD_DIR]]   (seeds 1 to 24; build/slot_release under the repository)
# The late change's sources are read from build/eco/src, which 'make eco-src' writes.
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FIRST=${1:-1}
LAST=${2:-24}
BUILD=${3:-$ROOT/build/slot_release}
ECO_SRC=$ROOT/build/eco/src
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS=${JOBS:-4}

if [ ! -f "$ECO_SRC/design.json" ]; then
  echo "no late-change sources in $ECO_SRC: run make eco-src"
  exit 1
fi

# One copy of each revision's sources for each state of the release
# $1: revision (base or eco), $2: source root, $3: state (mended or unmended)
prepare() {
  dir=$BUILD/$1_$3
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$2/design.json")
  # The late change's description names its files from the project's root
  for file in $files; do
    if [ -f "$2/$file" ]; then
      cp "$2/$file" "$dir/rtl/"
    else
      cp "$ROOT/$file" "$dir/rtl/"
    fi
  done
  if [ "$3" = unmended ]; then
    sed -i 's/if (emit \&\& band_end \&\& /if (band_end \&\& /' "$dir/rtl/strip_on_blocks.sv"
    if cmp -s "$2/rtl/strip_on_blocks.sv" "$dir/rtl/strip_on_blocks.sv"; then
      echo "$1: the band release's handshake term was not found in rtl/strip_on_blocks.sv"
      exit 1
    fi
  fi
  sources=""
  for file in $files; do
    sources="$sources $dir/rtl/$(basename "$file")"
  done
  echo "$sources" > "$dir/sources"
  cp "$2/tb/axi_memory.sv" "$2/tb/ft_traffic.sv" "$2/tb/oropesa_tb.sv" "$dir/"
}

for revision in base eco; do
  root=$ROOT
  [ "$revision" = eco ] && root=$ECO_SRC
  prepare $revision "$root" mended
  prepare $revision "$root" unmended
done

# One simulation: $1 revision, $2 state, $3 seed; prints one line with the verdict
run_one() {
  dir=$BUILD/$1_$2
  extra=""
  [ "$1" = eco ] && extra="+eco"
  log=$dir/noref_$3.log
  # shellcheck disable=SC2046
  "$ROOT/tools/simulate_rtl.sh" oropesa_tb "$log" "$3" +define+FUNCTIONAL \
    "$KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$KIT/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$KIT/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$KIT/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$ROOT/tb/models/sg13g2_slgcp_1.sv" $(cat "$dir/sources") \
    "$dir/axi_memory.sv" "$dir/ft_traffic.sv" "$dir/oropesa_tb.sv" \
    +test=noref +drain_hold=1000 +seed="$3" +cases="$ROOT/tests/cases" $extra > /dev/null 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | grep -c 'BENCH PASS')" -eq 1 ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$1 $2 $3 pass"
  else
    # A failure counts as the fault's only where the IR output gave a wrong beat
    kind=other
    grep -q "noref: IR beat [0-9]* .* expected" "$log" && kind=wrong_ir
    echo "$1 $2 $3 fail $kind $(grep -v '^- ' "$log" | grep -m1 -i 'error\|fail' | cut -c1-120)"
  fi
}

cd "$ROOT"
for seed in $(seq "$FIRST" "$LAST"); do
  for revision in base eco; do
    for state in mended unmended; do
      echo "$revision $state $seed"
    done
  done
done | {
  running=0
  while read -r revision state seed; do
    run_one "$revision" "$state" "$seed" &
    running=$((running + 1))
    if [ "$running" -ge "$JOBS" ]; then
      wait
      running=0
    fi
  done
  wait
} > "$BUILD/verdicts.txt"

sort -k1,1 -k2,2 -k3,3n "$BUILD/verdicts.txt"
status=0
for revision in base eco; do
  for state in mended unmended; do
    want=pass
    [ "$state" = unmended ] && want="fail wrong_ir"
    total=$(grep -c "^$revision $state " "$BUILD/verdicts.txt" || true)
    right=$(grep -c "^$revision $state [0-9]* $want" "$BUILD/verdicts.txt" || true)
    echo "$revision, $state: $right of $total runs $want, seeds $FIRST to $LAST"
    if [ "$total" -ne $((LAST - FIRST + 1)) ] || [ "$right" -ne "$total" ]; then
      status=1
    fi
  done
done
exit $status
