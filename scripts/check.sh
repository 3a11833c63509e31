#!/usr/bin/env bash
# The project's test command: model, unit and block tests, the layout flow
# through placement, equivalence, early sign-off and the floorplan targets, for
# the block, its compact derivative and its fast grade.
# A step that fails is a listed miss only when signoff/pending has a row
# under its key; a listed step that passes fails too, so the list stays true.
set -uo pipefail
cd "$(dirname "$0")/.."

pending=signoff/pending
failed=0
misses=0

listed() {
  [ -f "$pending" ] && grep -q "^$1[[:space:]]" "$pending"
}

step() {
  local key=$1
  shift
  echo
  echo "== $key: $*"
  if "$@"; then
    if listed "$key"; then
      echo "== $key passes but is listed in $pending: remove its row"
      failed=$((failed + 1))
    else
      echo "== $key: pass"
    fi
  elif listed "$key"; then
    echo "== $key: fail, listed miss ($(grep "^$key[[:space:]]" "$pending" | sed "s/^$key[[:space:]]*//"))"
    misses=$((misses + 1))
  else
    echo "== $key: FAIL"
    failed=$((failed + 1))
  fi
}

step model python3 -m pytest -q model/test_model.py
for unit in tests/unit/*/run.sh; do
  step "unit_$(basename "$(dirname "$unit")")" bash "$unit"
done
step engines bash tests/engines/run.sh
step sources signoff run signoff/oropesa_isp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_sources
step eco_bench make eco-bench
step place make place
step equivalence make equivalence
step early make early
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-bad
step compact_place make compact-place
step compact_equivalence make compact-place-equivalence
step compact_early make compact-early
step compact_floorplan make compact-check-floorplan
step fast_place make fast-place
step fast_equivalence make fast-place-equivalence
step fast_early make fast-early
step fast_floorplan make fast-check-floorplan

echo
echo "check: $failed failed, $misses listed misses"
[ "$failed" -eq 0 ]
