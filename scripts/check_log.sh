#!/usr/bin/env bash
# Fail on any error or constraint warning in an OpenROAD log; library parse notes aside
set -euo pipefail
log=$1
[[ -s $log ]] || { echo "check_log: $log is missing or empty"; exit 1; }
bad=$(grep -E '^\[(ERROR|WARNING) ' "$log" | grep -v -E 'STA-1212|ODB-0394|GUI-0076' || true)
if [[ -n $bad ]]; then
  echo "check_log: $log:"
  echo "$bad" | sort | uniq -c | head -20
  exit 1
fi
