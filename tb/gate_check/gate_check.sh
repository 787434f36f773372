#!/bin/bash
# usage: gate_check.sh RTL_FOLDER WORK_FOLDER
# Runs every entry of the bench's plusargs with dfe_gate_check bound into each tile, and the RTL
# files of design.json taken from RTL_FOLDER. Exits 0 when every run passes, 1 when a run fails or
# times out, 2 when the check cannot run.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: gate_check.sh RTL_FOLDER WORK_FOLDER" >&2
  exit 2
fi
rtl=$1
work=$2
python=${PYTHON_EXE:-python3}
jobs=${SIM_THREADS:-3}
run_seconds=300
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in verilator timeout "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "GATE CHECK FAIL $tool is not installed"
    exit 2
  fi
done
for file in "$cell_model" "$rtl/dfe_tile.sv" tb/dfe_gate_check.sv; do
  if [ ! -f "$file" ]; then
    echo "GATE CHECK FAIL no file $file"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work/runs"

# sources, bench and runs from design.json
if ! "$python" - "$rtl" "$work" > "$work/design.log" 2>&1 <<'PYTHON'
import json
import os
import sys

rtl, work = sys.argv[1:]
design = json.load(open("design.json"))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
sources = [os.path.join(rtl, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
           for name in design["files"]]
with open(os.path.join(work, "sources.txt"), "w") as out:
    out.write("".join(name + "\n" for name in sources + bench["files"]))
with open(os.path.join(work, "runs.txt"), "w") as out:
    out.write("".join(f"{args} +period_ns={period}\n" for args in bench["plusargs"]))
with open(os.path.join(work, "bench.txt"), "w") as out:
    out.write(f"{bench['top']} {bench['timescale']}\n")
PYTHON
then
  cat "$work/design.log"
  echo "GATE CHECK FAIL design.json could not be read"
  exit 2
fi
mapfile -t sources < "$work/sources.txt"
read -r top timescale < "$work/bench.txt"

# The clock gate wrapper holds the kit's own cell. The C++ is compiled at -O0, because at -O1 the
# build took 381 s instead of 138 s and the runs gained only 49 s.
start=$SECONDS
nice verilator --binary --timing --timescale "$timescale" -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$work/obj" --top-module "$top" -o bench \
  "$cell_model" models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv \
  "${sources[@]}" tb/dfe_gate_check.sv > "$work/build.log" 2>&1 || true
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "GATE CHECK FAIL the bench did not build, see $work/build.log"
  exit 2
fi
echo "build $((SECONDS - start)) s"

# every run, with the period appended as sign-off does
runs=0
failed=0
start=$SECONDS
while read -r args; do
  name=$(echo "${args% +period_ns=*}" | sed -e 's/+//g' -e 's/ /,/g')
  log=$work/runs/$name.log
  runs=$((runs + 1))
  run_start=$SECONDS
  status=0
  timeout "$run_seconds" "$work/obj/bench" +verilator+quiet $args > "$log" 2>&1 < /dev/null || status=$?
  seconds=$((SECONDS - run_start))

  # Verilator's own lines start with "- " and follow the bench's verdict
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  problem=$(grep -m 1 -E '%Error|Assertion failed|BENCH FAIL' "$log" || true)
  if [ "$status" -eq 124 ]; then
    problem="no verdict within $run_seconds s"
  elif [ -z "$problem" ] && [ "$status" -ne 0 ]; then
    problem="exit status $status"
  elif [ -z "$problem" ] && [ "$last" != "BENCH PASS" ]; then
    problem="last line '$last'"
  fi
  if [ -n "$problem" ]; then
    failed=$((failed + 1))
    echo "GATE FAIL $name ($seconds s): $problem"
  else
    echo "GATE PASS $name ($seconds s)"
  fi
done < "$work/runs.txt"
echo "runs $((SECONDS - start)) s"

if [ "$runs" -eq 0 ]; then
  echo "GATE CHECK FAIL design.json lists no runs"
  exit 2
fi
if [ "$failed" -ne 0 ]; then
  echo "GATE CHECK FAIL $failed of $runs runs, logs in $work/runs"
  exit 1
fi
echo "GATE CHECK PASS $runs runs"
