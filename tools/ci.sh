#!/bin/bash
# the checks of every landing, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# one step: its output goes to a log of its own, its verdict to a file
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$logs/$name.verdict"
  else
    echo "FAILED $((SECONDS - start))" > "$logs/$name.verdict"
    return 1
  fi
}

# function: lock, design, bench, coverage and mutants of both levels, side by side
step signoff-top-function signoff run signoff/dfe_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j "$threads" &
step signoff-tile-function signoff run signoff/dfe_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile -j "$threads" &

# no control output unknown after reset, and the check's own failure on RTL with one reset removed
{
  step fourstate make fourstate &&
    step fourstate-selftest make fourstate-selftest
} &

# the engines' clock gate enables in every run of the bench, and the check's own failure with the enable stuck at 1
{
  step gate-check make gate-check &&
    step gate-check-selftest make gate-check-selftest
} &

# every bank clock pin against its access enable, and the check's own failure with one bank's read gate always open
{
  step bank-gate-check make bank-gate-check &&
    step bank-gate-check-selftest make bank-gate-check-selftest
} &

# a read and a write of one bank word in one clock stop on the wrapper's assertion
step collision-cases make collision-cases &

# the tile through global placement with the floorplan check, then constraints and taps of every level, and the
# top's floorplan with the floorplan check
{
  step flow-tile make ci-flow THREADS="$threads" &&
    step early-tile signoff run signoff/dfe_tile.toml --early build/dfe_tile/global_place.odb --out build/signoff/ci_early_tile -j "$threads" &&
    step views-tile make ci-views THREADS="$threads" &&
    step synth-top make synth BLOCK=dfe_top TILE_VIEW_STAGE=place THREADS="$threads" &&
    {
      step early-top signoff run signoff/dfe_top.toml --early build/dfe_top/synth.v --out build/signoff/ci_early_top -j "$threads" &
      step floorplan-top make ci-floorplan-top THREADS="$threads" &
      wait
    }
} &
wait

passed=0
failed=0
for name in signoff-top-function signoff-tile-function fourstate fourstate-selftest gate-check gate-check-selftest bank-gate-check bank-gate-check-selftest collision-cases flow-tile early-tile views-tile synth-top early-top floorplan-top; do
  echo "== $name"
  if [ -f "$logs/$name.log" ]; then
    cat "$logs/$name.log"
  fi
  if [ -f "$logs/$name.verdict" ]; then
    read -r verdict seconds < "$logs/$name.verdict"
  else
    verdict="FAILED"
    seconds=0
    echo "not run, because an earlier step failed"
  fi
  echo "== $name $verdict in $seconds s"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
