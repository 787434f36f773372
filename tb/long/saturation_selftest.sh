#!/bin/bash
# usage: saturation_selftest.sh WORK_FOLDER
set -euo pipefail

work=$1
fault=tb/long/counter_wrap.patch
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# counters that wrap instead of saturating
if ! patch --batch --no-backup-if-mismatch -p1 -d "$work" -i "$PWD/$fault" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  echo "SELFTEST FAIL $fault does not apply to rtl/"
  exit 1
fi
if ! grep -q '^ *assign saturated = sum\[LMS_BITS-1:0\];$' "$work/rtl/dfe_lms.sv"; then
  echo "SELFTEST FAIL $fault did not take the clamp out of dfe_lms.sv"
  exit 1
fi

status=0
tb/long/saturation.sh "$work/rtl" "$work/run" | tee "$work/run.txt" || status=$?
if [ "$status" -ne 1 ]; then
  echo "SELFTEST FAIL the long run exited with $status, not with a failed run"
  exit 1
fi

# a failure other than a counter read does not count
if ! grep -q -E '^SATURATION FAIL .*BENCH FAIL edge [0-9]+: read of 0x02[0-9a-f]{2} accepted' "$work/run.txt"; then
  echo "SELFTEST FAIL the long run failed, but not on a counter read"
  exit 1
fi
echo "SELFTEST PASS the long run rejects LMS counters that wrap"
