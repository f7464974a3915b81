#!/usr/bin/env bash
# Whole sign-off: both levels to GDS, the sign-off command on each, then the project's own scripts.
# Every step runs even when an earlier one failed, so that one pass lists every miss.
set -uo pipefail
cd "$(dirname "$0")/.."
results=build/flow/signoff
rm -rf "$results"
mkdir -p "$results"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" >"$results/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -15 "$results/$name.log"
  fi
}

# Partition, then the top on the partition's routed views
step port_layout make final gds handoff_port LEVEL=ulm_port
step port_signoff signoff run signoff/ulm_port.toml
step top_layout make final gds LEVEL=ulm_top
step handoff make handoff
step top_sources make power_sources LEVEL=ulm_top
step top_signoff signoff run signoff/ulm_top.toml

# Own scripts on the delivered files
step port_scan_sim make scan_sim LEVEL=ulm_port SCAN_DB=build/ulm_port/final.odb
step port_chain_check make chain_check LEVEL=ulm_port
step top_scan_sim make scan_sim LEVEL=ulm_top SCAN_DB=build/ulm_top/final.odb SCAN_PARTITION_DB=build/ulm_port/final.odb
step own_timing make own_timing
step own_checks make own_checks

for name in "${failures[@]}"; do
  echo "signoff: failed $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
