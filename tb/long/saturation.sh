#!/bin/bash
# usage: saturation.sh RTL_FOLDER WORK_FOLDER
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: saturation.sh RTL_FOLDER WORK_FOLDER" >&2
  exit 2
fi
rtl=$1
work=$2
python=${PYTHON_EXE:-python3}
jobs=${SIM_THREADS:-3}
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in verilator timeout "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "SATURATION FAIL $tool is not installed"
    exit 2
  fi
done
for file in design.json "$cell_model" "$rtl/dfe_lms.sv" models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv; do
  if [ ! -f "$file" ]; then
    echo "SATURATION FAIL no file $file"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work"

# sources and bench from design.json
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
with open(os.path.join(work, "bench.txt"), "w") as out:
    out.write(f"{bench['top']} {bench['timescale']} {period}\n")
PYTHON
then
  cat "$work/design.log"
  echo "SATURATION FAIL design.json could not be read"
  exit 2
fi
mapfile -t sources < "$work/sources.txt"
read -r top timescale period < "$work/bench.txt"

# The clock gate wrapper holds the kit's own cell. The C++ is compiled at -O2, unlike the gate
# check, because the run is long. The workload run took 3.3 s instead of 26.5 s at -O0, for a
# build of 654 s instead of 311 s.
start=$SECONDS
nice verilator --binary --timing --timescale "$timescale" -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" \
  --Mdir "$work/obj" --top-module "$top" -o bench \
  "$cell_model" models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv \
  "${sources[@]}" > "$work/build.log" 2>&1 || true
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "SATURATION FAIL the bench did not build, see $work/build.log"
  exit 2
fi
echo "build $((SECONDS - start)) s"

# the run
run_seconds=10800
log=$work/run.log
start=$SECONDS
status=0
timeout "$run_seconds" "$work/obj/bench" +verilator+quiet +test=saturation +seed=13 +period_ns="$period" \
  > "$log" 2>&1 < /dev/null || status=$?
seconds=$((SECONDS - start))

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
  echo "SATURATION FAIL ($seconds s): $problem, log in $log"
  exit 1
fi
cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
echo "SATURATION PASS $cycles clocks in $seconds s"
