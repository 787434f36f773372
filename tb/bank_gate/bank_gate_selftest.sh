#!/bin/bash
# usage: bank_gate_selftest.sh WORK_FOLDER
# Passes only when the bank gate check fails every run, each on the faulty gate with the checker's own message,
# on a copy of the RTL in which the read gate of output bank 5 is always open.
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: bank_gate_selftest.sh WORK_FOLDER" >&2
  exit 2
fi
work=$1
fault=tb/bank_gate/read_gate_open.patch
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# read gate of output bank 5 always open
if ! patch --batch --no-backup-if-mismatch --fuzz=0 -p1 -d "$work" -i "$PWD/$fault" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  echo "SELFTEST FAIL $fault does not apply to rtl/"
  exit 1
fi

# The fault must reach exactly one gate, so the open enable and the bank that takes it appear once each.
opened=$(cat "$work"/rtl/*.sv | grep -c -F ".enable(READ_GATE_OPEN ? 1'b1 : read_enable)," || true)
chosen=$(cat "$work"/rtl/*.sv | grep -c -F "dfe_ram_out #(.READ_GATE_OPEN(b == 5)) ram (" || true)
added=$(diff -r rtl "$work/rtl" | grep -c '^>' || true)
if [ "$opened" -ne 1 ] || [ "$chosen" -ne 1 ] || [ "$added" -ne 5 ]; then
  echo "SELFTEST FAIL $fault did not open exactly one read gate ($opened gate edits, $chosen bank choices, $added lines)"
  exit 1
fi

status=0
tb/bank_gate/bank_gate_check.sh "$work/rtl" "$work/check" | tee "$work/check.txt" || status=$?
if [ "$status" -ne 1 ]; then
  echo "SELFTEST FAIL the check exited with $status, not with a failed run"
  exit 1
fi

# a run that fails for another reason, or at another bank, does not count
runs=$(wc -l < "$work/check/runs.txt")
caught=$(grep -c '^BANK GATE FAIL .*u_collector\.bank\[5\]\.ram\.bank_gate_check[.a-z]*: output read clock pin: extra edge' \
  "$work/check.txt" || true)
if [ "$caught" -ne "$runs" ]; then
  echo "SELFTEST FAIL the bank gate check rejected $caught of $runs runs at the open gate"
  exit 1
fi
echo "SELFTEST PASS the bank gate check rejects all $runs runs with the read gate of output bank 5 always open"
