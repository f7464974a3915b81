#!/bin/bash
# Scan shift simulation of a stitched level: scan_sim.sh TOP DB VERDICT [PARTITION_DB]
# A netlist (.v) may stand for a database; the chain record lies next to either
set -uo pipefail
top=$1
db=$2
verdict_file=$3
partition_db=${4:-}
work=${verdict_file%.txt}
here=$(dirname "$0")
mkdir -p "$work"
rm -f "$verdict_file"
log=$work/scan_sim.log
: >"$log"

fail() {
  echo "scan_sim: FAIL $*" | tee -a "$log" >"$verdict_file"
  exit 1
}

# Netlists, every threshold voltage on the RVT models of the same function
netlist() {
  [ -f "$1" ] || fail "no database $1"
  [ -f "$(dirname "$1")/scan_chains.txt" ] || fail "no chain record next to $1"
  if [[ $1 == *.v ]]; then
    cp "$1" "$2.raw"
  else
    SCAN_DB=$1 SCAN_NETLIST=$2.raw openroad -no_init -no_splash -exit -threads 1 "$here/netlist.tcl" >>"$log" 2>&1 ||
      fail "write_verilog on $1"
  fi
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$2.raw" >"$2"
}
netlists=("$work/$top.v")
netlist "$db" "$work/$top.v"
partition_chains=()
if [ -n "$partition_db" ]; then
  netlist "$partition_db" "$work/partition.v"
  netlists+=("$work/partition.v")
  partition_chains=(--partition-chains "$(dirname "$partition_db")/scan_chains.txt")
fi

# Bench from the chain records
python3 "$here/bench.py" --netlist "$work/$top.v" --top "$top" --chains "$(dirname "$db")/scan_chains.txt" \
  "${partition_chains[@]}" --out "$work/bench.v" >>"$log" 2>&1 || { message=$(tail -1 "$log"); fail "${message#scan_sim: FAIL }"; }

# Verilator by default; SIMULATOR=icarus runs four-state, much slower at the top
simulator=${SIMULATOR:-verilator}
threads=${THREADS:-2}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=("$work/bench.v" "$here/cells.v" "${netlists[@]}")
if [ "$simulator" = icarus ]; then
  libraries=()
  for file in "$models"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$models/empty.v"; do
    libraries+=(-l "$file")
  done
  iverilog -g2012 -o "$work/bench.vvp" -s scan_bench "${sources[@]}" "${libraries[@]}" >>"$log" 2>&1 ||
    fail "iverilog, see $log"
  timeout 3600 vvp -n "$work/bench.vvp" >>"$log" 2>&1 || fail "vvp exited with $?, see $log"
else
  # Verilator reads no UDP tables; only the sequential cells use them, and
  # cells.v models those
  for group in AO OA SIMPLE INVBUF; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
      "$models/asap7sc7p5t_${group}_RVT_TT_201020.v" >"$work/$group.v"
    sources+=("$work/$group.v")
  done
  sources+=("$models/empty.v")
  verilator --binary --timing -j "$threads" --build-jobs "$threads" --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module scan_bench -Mdir "$work/obj" "${sources[@]}" \
    >>"$log" 2>&1 || fail "verilator, see $log"

  # Flops start from random values, so that no chain passes on a lucky reset state
  timeout 600 "$work/obj/Vscan_bench" +verilator+rand+reset+2 +verilator+seed+7 >>"$log" 2>&1 ||
    fail "simulation exited with $?, see $log"
fi

verdict=$(grep -h '^scan_sim: \(PASS\|FAIL\)' "$log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $log"
grep -h '^scan_sim: chain' "$log" | head -20
echo "$verdict" | tee "$verdict_file"
[[ $verdict == "scan_sim: PASS"* ]]
