#!/bin/bash
# usage: bank_collision.sh WORK_FOLDER
# A read and a write of one word must stop on the wrapper's own assertion, and of two words must run to the end.
# Exits 0 when every run passes, 1 when a run fails, 2 when the case cannot run.
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: bank_collision.sh WORK_FOLDER" >&2
  exit 2
fi
work=$1
jobs=${SIM_THREADS:-3}
run_seconds=60
word=9
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(rtl/dfe_pkg.sv rtl/dfe_bank_clock_gate.sv rtl/dfe_ram_in.sv rtl/dfe_ram_out.sv
  models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv
  tb/bank_gate/dfe_bank_gate_check.sv tests/cases/bank_collision_tb.sv)

for tool in verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "COLLISION CASES FAIL $tool is not installed"
    exit 2
  fi
done
for file in "$cell_model" "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "COLLISION CASES FAIL no file $file"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work/runs"

start=$SECONDS
nice verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  --Mdir "$work/obj" --top-module bank_collision_tb -o bench \
  "$cell_model" "${sources[@]}" > "$work/build.log" 2>&1 || true
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "COLLISION CASES FAIL the bench did not build, see $work/build.log"
  exit 2
fi
echo "build $((SECONDS - start)) s"

runs=0
failed=0
for bank in input output; do
  for words in same different; do
    name=$bank-$words
    log=$work/runs/$name.log
    runs=$((runs + 1))
    status=0
    timeout "$run_seconds" "$work/obj/bench" +verilator+quiet +bank=$bank +words=$words > "$log" 2>&1 < /dev/null ||
      status=$?
    first_error=$(grep -m 1 -E '%Error|CASE FAIL' "$log" || true)
    ended=$(grep -m 1 '^CASE END ' "$log" || true)
    problem=
    if [ "$status" -eq 124 ]; then
      problem="no verdict within $run_seconds s"
    elif [ "$words" = same ]; then
      # the stop must come from this bank's own collision assertion
      if [ -n "$ended" ]; then
        problem="ran to the end without the assertion: $ended"
      elif [ "$status" -eq 0 ]; then
        problem="exit status 0 without the assertion"
      elif ! echo "$first_error" | grep -q "Assertion failed in bank_collision_tb\.${bank}_bank: .*: read and write of word $word in one clock\$"; then
        problem="stopped on another error: ${first_error:-none}"
      fi
    else
      edges=$(sed -n 's/^BANK GATE COUNT .*: [0-9]* banks, \([0-9]*\) edges, .*$/\1/p' "$log" | awk '{ sum += $1 } END { print sum + 0 }')
      if [ -n "$first_error" ]; then
        problem=$first_error
      elif [ "$status" -ne 0 ]; then
        problem="exit status $status"
      elif [ "$ended" != "CASE END $bank bank, $words words, 0 errors" ]; then
        problem="no clean end: ${ended:-none}"
      elif [ "${edges:-0}" -eq 0 ]; then
        problem="the bank gate check compared no edge"
      fi
    fi
    if [ -n "$problem" ]; then
      failed=$((failed + 1))
      echo "COLLISION FAIL $name: $problem"
    elif [ "$words" = same ]; then
      echo "COLLISION PASS $name: stopped on the assertion of the ${bank} bank"
    else
      echo "COLLISION PASS $name: no assertion, data read back, $edges bank clock edges compared"
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "COLLISION CASES FAIL $failed of $runs runs, logs in $work/runs"
  exit 1
fi
echo "COLLISION CASES PASS $runs runs"
