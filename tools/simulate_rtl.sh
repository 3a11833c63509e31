#!/usr/bin/env bash
# Simulation of a testbench: simulate_rtl.sh [--timescale=U/P] [--random-start=MODULE:SEED] TOP LOG SEED ITEM...
# An item is a source, +define+NAME[=VALUE], -GNAME=VALUE or a plusarg. The exit status is the simulator's, so a
# run that ends in $error, $fatal or a failed assertion fails.
set -uo pipefail

options=()
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --timescale=*)
      options+=(--timescale "${1#--timescale=}")
      ;;
    --random-start=*)
      # Every instance of MODULE, and all below it, runs in two states from values drawn from SEED, while the
      # bench stays in four states. Poppy calls this mode a trial and prints a note saying so.
      start=${1#--random-start=}
      options+=("--two-state=random:${start#*:}" --two-state-module "${start%%:*}")
      ;;
    *)
      echo "simulate_rtl.sh: unknown option $1" >&2
      exit 2
      ;;
  esac
  shift
done

top=$1
log=$2
seed=$3
shift 3

if ! command -v poppy > /dev/null; then
  echo "simulate_rtl.sh: poppy not found" | tee "$log" >&2
  exit 1
fi

poppy sim --top "$top" --seed "$seed" --threads 1 --build-threads 4 "${options[@]}" "$@" > "$log" 2>&1
