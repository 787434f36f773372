#!/bin/bash
# usage: bank_gate_selftest.sh WORK_FOLDER
# Passes only when the bank gate check fails every run, each on the faulty gate with the checker's own message,
# on each of two copies of the RTL: one in which the read gate of output bank 5 is always open (an extra edge),
# and one in which the write gate of input bank 3 never opens (a missing edge).
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: bank_gate_selftest.sh WORK_FOLDER" >&2
  exit 2
fi
work=$1
rm -rf "$work"
mkdir -p "$work"

# fault_case NAME PATCH GATE_EDIT BANK_CHOICE MESSAGE
fault_case() {
  local name=$1 fault=$2 gate_edit=$3 bank_choice=$4 message=$5
  local folder=$work/$name
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if ! patch --batch --no-backup-if-mismatch --fuzz=0 -p1 -d "$folder" -i "$PWD/$fault" > "$folder/patch.log" 2>&1; then
    cat "$folder/patch.log"
    echo "SELFTEST FAIL $fault does not apply to rtl/"
    exit 1
  fi

  # The fault must reach exactly one gate, so the changed enable and the bank that takes it appear once each.
  local edited chosen added
  edited=$(cat "$folder"/rtl/*.sv | grep -c -F "$gate_edit" || true)
  chosen=$(cat "$folder"/rtl/*.sv | grep -c -F "$bank_choice" || true)
  added=$(diff -r rtl "$folder/rtl" | grep -c '^>' || true)
  if [ "$edited" -ne 1 ] || [ "$chosen" -ne 1 ] || [ "$added" -ne 5 ]; then
    echo "SELFTEST FAIL $fault did not change exactly one gate ($edited gate edits, $chosen bank choices, $added lines)"
    exit 1
  fi

  local status=0
  tb/bank_gate/bank_gate_check.sh "$folder/rtl" "$folder/check" | tee "$folder/check.txt" || status=$?
  if [ "$status" -ne 1 ]; then
    echo "SELFTEST FAIL the check exited with $status on $fault, not with a failed run"
    exit 1
  fi

  # a run that fails for another reason, or at another bank, does not count
  local runs caught
  runs=$(wc -l < "$folder/check/runs.txt")
  caught=$(grep -c "^BANK GATE FAIL .*$message" "$folder/check.txt" || true)
  if [ "$caught" -ne "$runs" ]; then
    echo "SELFTEST FAIL the bank gate check rejected $caught of $runs runs at the gate of $fault"
    exit 1
  fi
  echo "SELFTEST CASE $name: the bank gate check rejects all $runs runs"
}

# read gate of output bank 5 always open
fault_case read_gate_open tb/bank_gate/read_gate_open.patch \
  ".enable(READ_GATE_OPEN ? 1'b1 : read_enable)," \
  "dfe_ram_out #(.READ_GATE_OPEN(b == 5)) ram (" \
  'u_collector\.bank\[5\]\.ram\.bank_gate_check[.a-z]*: output read clock pin: extra edge'

# write gate of input bank 3 never open
fault_case write_gate_shut tb/bank_gate/write_gate_shut.patch \
  ".enable(WRITE_GATE_SHUT ? 1'b0 : write_enable)," \
  "dfe_ram_in #(.WRITE_GATE_SHUT(b == 3)) ram (" \
  'u_feeder\.bank\[3\]\.ram\.bank_gate_check[.a-z]*: input write clock pin: missing edge'

echo "SELFTEST PASS the bank gate check rejects every run with the read gate of output bank 5 always open and" \
  "every run with the write gate of input bank 3 never open"
