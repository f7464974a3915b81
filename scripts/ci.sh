#!/usr/bin/env bash
# Every CI step runs, each is counted, and the run fails when any step fails
set -uo pipefail
cd "$(dirname "$0")/.."
results=build/flow/ci
rm -rf "$results"
mkdir -p "$results"

# One step: its log, and a result file that the summary counts
step() {
  local name=$1
  shift
  local log=$results/$name.log
  echo "ci: $name started"
  if timeout 3600 "$@" >"$log" 2>&1; then
    echo pass >"$results/$name.result"
    echo "ci: $name passed"
  else
    echo fail >"$results/$name.result"
    echo "ci: $name failed"
    tail -25 "$log"
  fi
}

for tool in signoff yosys openroad jq; do
  step "tool_$tool" which "$tool"
done

# Four independent lanes run side by side; the steps of one lane run in order
lane_port_function() {
  step port_function signoff run signoff/ulm_port.toml --only lock,design,bench,coverage,mutants --out build/flow/so_port_function
}

lane_top_function() {
  step top_function signoff run signoff/ulm_top.toml --only lock,design,bench,coverage,mutants --out build/flow/so_top_function
}

lane_port_flow() {
  step port_place make place LEVEL=ulm_port
  step port_checks make checks LEVEL=ulm_port
  step port_report make report LEVEL=ulm_port
  step port_early signoff run signoff/ulm_port.toml --early build/ulm_port/6_place.odb --out build/flow/so_port_early
}

lane_top_flow() {
  step top_synth make synth LEVEL=ulm_top
  step top_early signoff run signoff/ulm_top.toml --early build/ulm_top/1_synth.v --out build/flow/so_top_early
}

lane_port_function &
lane_top_function &
lane_port_flow &
lane_top_flow &
wait

# Summary
passed=0
failed=0
for result in "$results"/*.result; do
  name=$(basename "$result" .result)
  if [[ $(cat "$result") == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: failed $name"
  fi
done
# A step that left no result counts as failed
expected=$(grep -c '^ *step ' "$0")
expected=$((expected + 3))
missing=$((expected - passed - failed))
if ((missing > 0)); then
  echo "ci: $missing steps left no result"
  failed=$((failed + missing))
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
