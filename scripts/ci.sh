#!/usr/bin/env bash
# Every CI step runs, each is counted, and the run fails when any step fails
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/flow/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/flow/ci/$name.log
  echo "ci: $name"
  if timeout 3600 "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$log"
  fi
}

for tool in signoff yosys openroad jq; do
  step "tool_$tool" which "$tool"
done

step port_function signoff run signoff/ulm_port.toml --only lock,design,bench,mutants --out build/flow/so_port_function
step top_function signoff run signoff/ulm_top.toml --only lock,design,bench,mutants --out build/flow/so_top_function

step port_place make place LEVEL=ulm_port
step port_checks make checks LEVEL=ulm_port
step port_report make report LEVEL=ulm_port
step port_early signoff run signoff/ulm_port.toml --early build/ulm_port/6_place.odb --out build/flow/so_port_early

step top_synth make synth LEVEL=ulm_top
step top_early signoff run signoff/ulm_top.toml --early build/ulm_top/1_synth.v --out build/flow/so_top_early

for name in "${failures[@]}"; do
  echo "ci: failed $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
