#!/usr/bin/env bash
# The project's test command: model, unit and block tests, the layout flow
# through placement, equivalence, early sign-off and the floorplan targets.
set -euo pipefail
cd "$(dirname "$0")/.."

step() {
  echo
  echo "== $*"
}

step "reference model"
python3 -m pytest -q model/test_model.py

for unit in tests/unit/*/run.sh; do
  step "unit test $(basename "$(dirname "$unit")")"
  bash "$unit"
done

step "block bench at three engines"
bash tests/engines/run.sh

step "sign-off of the sources: lock, design, bench, coverage, mutants"
signoff run signoff/oropesa_isp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_sources

step "synthesis, floorplan and placement"
make place

step "equivalence of the placed netlist with the RTL"
make eqcheck

step "early sign-off of the placed design"
make early

step "floorplan and scan targets"
make check-floorplan
make check-floorplan-bad

echo
echo "check: every step passed"
