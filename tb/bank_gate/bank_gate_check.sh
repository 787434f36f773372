#!/bin/bash
# usage: bank_gate_check.sh RTL_FOLDER WORK_FOLDER
# Runs every entry of the bench's plusargs with dfe_bank_gate_check bound into each bank wrapper, and the
# RTL files of design.json taken from RTL_FOLDER. Exits 0 when every run passes, 1 when a run fails or
# times out, 2 when the check cannot run.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: bank_gate_check.sh RTL_FOLDER WORK_FOLDER" >&2
  exit 2
fi
rtl=$1
work=$2
python=${PYTHON_EXE:-python3}
jobs=${SIM_THREADS:-3}
run_seconds=300
checker=tb/bank_gate/dfe_bank_gate_check.sv
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in verilator timeout "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "BANK GATE CHECK FAIL $tool is not installed"
    exit 2
  fi
done
for file in design.json "$cell_model" "$rtl/dfe_ram_in.sv" "$rtl/dfe_ram_out.sv" "$rtl/dfe_bank_clock_gate.sv" \
  models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv "$checker"; do
  if [ ! -f "$file" ]; then
    echo "BANK GATE CHECK FAIL no file $file"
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
  echo "BANK GATE CHECK FAIL design.json could not be read"
  exit 2
fi
mapfile -t sources < "$work/sources.txt"
read -r top timescale < "$work/bench.txt"

# built as the engine gate check is, at -O0
start=$SECONDS
nice verilator --binary --timing --timescale "$timescale" -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$work/obj" --top-module "$top" -o bench \
  "$cell_model" models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv \
  "${sources[@]}" "$checker" > "$work/build.log" 2>&1 || true
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "BANK GATE CHECK FAIL the bench did not build, see $work/build.log"
  exit 2
fi
echo "build $((SECONDS - start)) s"

# every run, with the period appended as sign-off does
runs=0
failed=0
declare -A total_edges
start=$SECONDS
while read -r args; do
  name=$(echo "${args% +period_ns=*}" | sed -e 's/+//g' -e 's/ /,/g')
  log=$work/runs/$name.log
  runs=$((runs + 1))
  run_start=$SECONDS
  status=0
  timeout "$run_seconds" "$work/obj/bench" +verilator+quiet $args > "$log" 2>&1 < /dev/null || status=$?
  seconds=$((SECONDS - run_start))

  # The checker's counts follow the bench's verdict, because they are printed when the run ends.
  last=$(grep -v -e '^- ' -e '^BANK GATE COUNT ' "$log" | tail -n 1 || true)
  problem=$(grep -m 1 -E '%Error|Assertion failed|BENCH FAIL' "$log" || true)
  counts=$(sed -n 's/^BANK GATE COUNT \([a-z]* [a-z]*\): \([0-9]*\) banks, \([0-9]*\) edges, \([0-9]*\) clocks without an edge$/\1:\2:\3:\4/p' "$log")
  kinds=0
  unseen=
  idle_clocks=0
  summary=
  while IFS=: read -r kind banks kind_edges idle; do
    if [ -n "$kind" ]; then
      kinds=$((kinds + 1))
      if [ "$kind_edges" -eq 0 ]; then
        unseen="$unseen, $kind"
      fi
      total_edges[$kind]=$((${total_edges[$kind]:-0} + kind_edges))
      idle_clocks=$((idle_clocks + idle))
      summary="$summary, $kind $kind_edges"
    fi
  done <<< "$counts"
  if [ "$status" -eq 124 ]; then
    problem="no verdict within $run_seconds s"
  elif [ -z "$problem" ] && [ "$status" -ne 0 ]; then
    problem="exit status $status"
  elif [ -z "$problem" ] && [ "$last" != "BENCH PASS" ]; then
    problem="last line '$last'"
  elif [ -z "$problem" ] && [ "$kinds" -ne 4 ]; then
    problem="the checker reported $kinds of 4 pin kinds"
  elif [ -z "$problem" ] && [ -n "$unseen" ]; then
    problem="no edge compared on the ${unseen#, } clock pins"
  fi
  if [ -n "$problem" ]; then
    failed=$((failed + 1))
    echo "BANK GATE FAIL $name ($seconds s): $problem"
  else
    echo "BANK GATE PASS $name ($seconds s): edges${summary#,}, $idle_clocks pin clocks without an edge"
  fi
done < "$work/runs.txt"
echo "runs $((SECONDS - start)) s"

if [ "$runs" -eq 0 ]; then
  echo "BANK GATE CHECK FAIL design.json lists no runs"
  exit 2
fi
if [ "$failed" -ne 0 ]; then
  echo "BANK GATE CHECK FAIL $failed of $runs runs, logs in $work/runs"
  exit 1
fi
echo "BANK GATE CHECK PASS $runs runs, edges compared: input read ${total_edges[input read]}," \
  "input write ${total_edges[input write]}, output read ${total_edges[output read]}," \
  "output write ${total_edges[output write]}"
