#!/usr/bin/env bash
# Timing of a revision's final layout with and without its GDS fill extracted, in both modes at both corners.
# Usage: fill_timing.sh DEF GDS WORK_FOLDER [SIGNOFF_PARASITICS_FOLDER]
# Needs LEFS, SLOW_LIBS, FAST_LIBS, FUNC_SDC, SHIFT_SDC, RCX_RULES and THREADS in the environment.
set -euo pipefail

def=$1
gds=$2
work=$3
signoff_parasitics=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
flow=$here/../flow

rm -rf "$work"
mkdir -p "$work"

# Fill as rectangles, and the two extractions side by side
"$PYTHON_EXE" "$here/fill_shapes.py" "$gds" "$work/fill.txt" | tee "$work/fill_shapes.log"
DEF=$def SPEF=$work/nominal_nofill.spef openroad -no_splash -no_init -threads 2 -exit "$flow/fill_parasitics.tcl" \
  > "$work/extract_nofill.log" 2>&1 &
nofill=$!
DEF=$def SPEF=$work/nominal_fill.spef FILL_SHAPES=$work/fill.txt openroad -no_splash -no_init -threads 2 -exit \
  "$flow/fill_parasitics.tcl" > "$work/extract_fill.log" 2>&1 &
fill=$!
wait $nofill || { tail "$work/extract_nofill.log"; exit 1; }
wait $fill || { tail "$work/extract_fill.log"; exit 1; }
grep -h "^fill:\|RCX-0045" "$work/extract_nofill.log" "$work/extract_fill.log"

# Where the sign-off's last run read this same DEF, the extraction without fill must equal its own, so that only
# the fill differs
if [ -n "$signoff_parasitics" ] && python3 -c 'import hashlib, json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
sys.exit(0 if inputs.get(sys.argv[2]) == hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() else 1)' \
    "$signoff_parasitics/../report.json" "$def" 2>/dev/null; then
  if cmp -s <(sed '1,/^\*L_UNIT/d' "$work/nominal_nofill.spef") <(sed '1,/^\*L_UNIT/d' "$signoff_parasitics/slow_1p08V_125C.spef"); then
    echo "extraction without fill: the same nets, resistances and capacitances as $signoff_parasitics"
  else
    echo "extraction without fill differs from $signoff_parasitics, which was made from the same DEF"
    exit 1
  fi
else
  echo "extraction without fill not compared with the sign-off's: its last run read another DEF or none"
fi

# Corner sets: the nominal capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as in the
# sign-off's parasitics
for fill in nofill fill; do
  sed 's/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/' "$work/nominal_$fill.spef" > "$work/slow_$fill.spef"
  sed 's/^\*C_UNIT 1 PF$/*C_UNIT 0.88 PF/' "$work/nominal_$fill.spef" > "$work/fast_$fill.spef"
  for corner in slow fast; do
    grep -q "^\*C_UNIT 1.12 PF$\|^\*C_UNIT 0.88 PF$" "$work/${corner}_$fill.spef" || { echo "$corner $fill: no C_UNIT line"; exit 1; }
  done
done

# One timing session for each corner, mode and extraction, four at a time
jobs=()
for corner in slow fast; do
  libs=$SLOW_LIBS
  [ "$corner" = fast ] && libs=$FAST_LIBS
  for mode in func shift; do
    sdc=$FUNC_SDC
    [ "$mode" = shift ] && sdc=$SHIFT_SDC
    for fill in nofill fill; do
      LIBS=$libs DEF=$def SPEF=$work/${corner}_$fill.spef SDC=$sdc \
        openroad -no_splash -no_init -threads 1 -exit "$flow/fill_timing.tcl" > "$work/timing_${corner}_${mode}_$fill.log" 2>&1 &
      jobs+=($!)
      if [ ${#jobs[@]} -ge 4 ]; then
        for job in "${jobs[@]}"; do wait "$job" || true; done
        jobs=()
      fi
    done
  done
done
for job in "${jobs[@]}"; do wait "$job" || true; done

# Table
status=0
printf "%-6s %-6s %-6s %12s %12s %12s\n" corner mode check "no fill ns" "fill ns" change | tee "$work/summary.txt"
for corner in slow fast; do
  for mode in func shift; do
    for check in setup hold; do
      values=()
      for fill in nofill fill; do
        value=$(sed -n "s/^worst $check \(-\?[0-9.]*\) ns.*/\1/p" "$work/timing_${corner}_${mode}_$fill.log")
        if [ -z "$value" ]; then
          echo "$corner $mode $fill: no worst $check in the log"
          tail -5 "$work/timing_${corner}_${mode}_$fill.log"
          status=1
          value=nan
        fi
        values+=("$value")
      done
      python3 -c 'import sys; a, b = (float(v) for v in sys.argv[5:7]); print("%-6s %-6s %-6s %12.4f %12.4f %+12.4f" % (*sys.argv[2:5], a, b, b - a)); sys.exit(0 if b >= 0 and a == a and b == b else 1)' \
        x "$corner" "$mode" "$check" "${values[@]}" | tee -a "$work/summary.txt" || status=1
    done
  done
done
grep -h "^worst" "$work"/timing_*_fill.log > "$work/worst_paths_fill.txt" || true
exit $status
