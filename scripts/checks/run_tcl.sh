#!/usr/bin/env bash
# One OpenROAD check: run_tcl.sh NAME VERDICT LOG SCRIPT; a run that leaves no verdict line fails
set -uo pipefail
name=$1
verdict=$2
log=$3
script=$4
mkdir -p "$(dirname "$verdict")"
rm -f "$verdict"

VERDICT=$verdict openroad -no_init -no_splash -exit -threads 2 -log "$log" "$script" >/dev/null 2>&1
status=$?
if ! grep -q -E "^$name: (PASS|FAIL) " "$verdict" 2>/dev/null; then
  echo "$name: FAIL error: OpenROAD ended with status $status and no verdict, see $log" >"$verdict"
fi
cat "$verdict"
[[ $status -eq 0 ]] && grep -q "^$name: PASS " "$verdict"
