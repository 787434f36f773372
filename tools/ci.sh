#!/bin/bash
# the checks of every landing, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

# function: lock, design, bench and mutants of both levels
step signoff-top-function signoff run signoff/dfe_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top -j "$threads"
step signoff-tile-function signoff run signoff/dfe_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_tile -j "$threads"

# the tile through global placement, the floorplan check and its self-test
step flow-tile make ci-flow THREADS="$threads"

# constraints and taps of every level
step early-tile signoff run signoff/dfe_tile.toml --early build/dfe_tile/global_place.odb --out build/signoff/ci_early_tile -j "$threads"
step synth-top make synth BLOCK=dfe_top THREADS="$threads"
step early-top signoff run signoff/dfe_top.toml --early build/dfe_top/synth.v --out build/signoff/ci_early_top -j "$threads"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
