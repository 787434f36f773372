#!/bin/bash
# usage: gate_check_selftest.sh WORK_FOLDER
# Passes only when the gate check fails every run, each with its own message, on a copy of the RTL
# in which the engines' gate enable is stuck at 1.
set -euo pipefail

work=$1
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# engine_enable stuck at 1
sed -i "s/^\( *assign engine_enable = \).*;\$/\11'b1;/" "$work/rtl/dfe_tile.sv"
changed=$(diff rtl/dfe_tile.sv "$work/rtl/dfe_tile.sv" | grep -c '^>' || true)
if [ "$changed" -ne 1 ] || ! grep -q "^ *assign engine_enable = 1'b1;\$" "$work/rtl/dfe_tile.sv"; then
  echo "SELFTEST FAIL the assignment of engine_enable was not found in rtl/dfe_tile.sv"
  exit 1
fi

status=0
tb/gate_check/gate_check.sh "$work/rtl" "$work/check" | tee "$work/check.txt" || status=$?
if [ "$status" -ne 1 ]; then
  echo "SELFTEST FAIL the check exited with $status, not with a failed run"
  exit 1
fi

# a run that fails for another reason does not count
runs=$(wc -l < "$work/check/runs.txt")
caught=$(grep -c '^GATE FAIL .*engine_gate_check: engine gate enables' "$work/check.txt" || true)
if [ "$caught" -ne "$runs" ]; then
  echo "SELFTEST FAIL the gate check rejected $caught of $runs runs"
  exit 1
fi
echo "SELFTEST PASS the gate check rejects all $runs runs with engine_enable stuck at 1"
