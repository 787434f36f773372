#!/bin/sh
# tools/own_step.sh NAME VERDICT_DIR COMMAND [ARGUMENT...]
# Runs one step of make signoff that may run beside others: the command's output goes to VERDICT_DIR/NAME.log and
# its verdict, passed or FAILED by its exit status, to VERDICT_DIR/NAME.verdict. The same as the own_step macro of
# tools/checks.mk, for steps that run in the background.
name=$1
dir=$2
shift 2
mkdir -p "$dir"
echo "$name: running, log in $dir/$name.log"
if "$@" > "$dir/$name.log" 2>&1; then
  echo passed > "$dir/$name.verdict"
else
  echo FAILED > "$dir/$name.verdict"
fi
echo "$name: $(cat "$dir/$name.verdict")"
