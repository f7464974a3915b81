#!/usr/bin/env bash
# Whole sign-off: both levels to GDS, the sign-off command on each, then the project's own scripts.
# Every step runs even when an earlier one failed, so that one pass lists every miss.
set -uo pipefail
cd "$(dirname "$0")/.."
results=build/flow/signoff
rm -rf "$results"
mkdir -p "$results"

step() {
  local name=$1
  shift
  echo "signoff: $name started $(date -u +%FT%TZ)"
  if "$@" >"$results/$name.log" 2>&1; then
    echo pass >"$results/$name.status"
  else
    echo fail >"$results/$name.status"
    tail -15 "$results/$name.log"
  fi
  echo "signoff: $name $(cat "$results/$name.status")ed $(date -u +%FT%TZ)"
}

# Partition, then the top on the partition's routed views. The partition's sign-off reads only
# its own files, so it runs beside the top's layout.
step port_layout make final gds handoff_port LEVEL=ulm_port
step port_signoff signoff run signoff/ulm_port.toml &
port_signoff=$!
step top_layout make final gds LEVEL=ulm_top
wait $port_signoff
step handoff make handoff
step top_sources make power_sources LEVEL=ulm_top
# The top's sign-off runs beside the own scripts that read only the delivered files; the own
# checks, whose IR sum reads both levels' sign-off reports, follow it
step top_signoff signoff run signoff/ulm_top.toml &
top_signoff=$!

# Own scripts on the delivered files
step port_scan_sim make scan_sim LEVEL=ulm_port SCAN_DB=build/ulm_port/final.odb
step port_chain_check make chain_check LEVEL=ulm_port
step top_scan_sim make scan_sim LEVEL=ulm_top SCAN_DB=build/ulm_top/final.odb SCAN_PARTITION_DB=build/ulm_port/final.odb
step own_timing make own_timing
wait $top_signoff
step own_checks make own_checks

passed=$(grep -lx pass "$results"/*.status | wc -l)
failed=0
for status in "$results"/*.status; do
  if [[ $(cat "$status") != pass ]]; then
    echo "signoff: failed $(basename "$status" .status)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -eq 11 ]]
