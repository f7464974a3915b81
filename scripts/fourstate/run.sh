#!/usr/bin/env bash
# Four-state simulation of one level in Icarus: run.sh LEVEL rtl|netlist OUT_DIR VERDICT [PORT_NETLIST [TOP_NETLIST]]
set -uo pipefail
cd "$(dirname "$0")/../.."

level=$1
target=$2
out=$3
verdict=$4
port_netlist=${5:-}
top_netlist=${6:-}
name=$([[ $target == rtl ]] && echo fourstate || echo fourstate_netlist)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out" "$(dirname "$verdict")"
rm -f "$verdict"

finish() {
  echo "$name: $1" | tee "$verdict"
  [[ $1 == PASS* ]]
  exit
}

for tool in iverilog vvp yosys jq; do
  command -v $tool >/dev/null || finish "FAIL error: $tool is not on the path"
done
[[ -d $cells ]] || finish "FAIL error: no cell models in $cells"

sources=()
if [[ $target == rtl ]]; then
  mapfile -t port_files < <(jq -r '.files[]' designs/ulm_port.json)
  sources+=("${port_files[@]}" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")

  # Icarus cannot elaborate the crossbar's generate blocks, so the top's own RTL goes through
  # Yosys first: elaborated and flattened, no mapping, the partition kept as an instance
  if [[ $level == ulm_top ]]; then
    cat >"$out/blackboxes.v" <<'EOF'
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
EOF
    yosys -q -l "$out/elaborate.log" -p "read_verilog -lib $out/blackboxes.v; \
      read_slang --top ulm_top --blackboxed-module ulm_port $(jq -r '.files[]' design.json | tr '\n' ' '); \
      hierarchy -top ulm_top; proc; flatten; opt_clean; write_verilog -noattr $out/ulm_top_rtl.v" >/dev/null \
      || finish "FAIL error: Yosys could not elaborate the top's RTL, see $out/elaborate.log"
    grep -q '^ *initial' "$out/ulm_top_rtl.v" && finish "FAIL error: the elaborated top holds initial values"
    sources+=("$out/ulm_top_rtl.v")
  fi
else
  # The kit ships RVT models only; the LVT and SLVT twins differ in name alone. Its empty
  # models stand for the well taps, which the hand-off netlists keep.
  for file in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
    base=$(basename "$file" .v)
    cp "$file" "$out/${base}_R.v"
    for flavour in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" >"$out/${base}_$flavour.v"
    done
  done
  [[ -r $port_netlist ]] || finish "FAIL error: cannot read $port_netlist"
  sources+=("$port_netlist" "$out"/asap7sc7p5t_*.v "$out"/empty_*.v)
  if [[ $level == ulm_top ]]; then
    [[ -r $top_netlist ]] || finish "FAIL error: cannot read $top_netlist"
    sources+=("$top_netlist")
  fi
fi
sources+=(scripts/fourstate/models.sv "scripts/fourstate/${level}_fourstate.sv")

iverilog -g2012 -o "$out/$level.vvp" -s "${level}_fourstate" "${sources[@]}" >"$out/compile.log" 2>&1 \
  || finish "FAIL error: Icarus could not compile, see $out/compile.log"
timeout 3600 vvp -n "$out/$level.vvp" >"$out/run.log" 2>&1
status=$?
[[ $status -eq 0 ]] || finish "FAIL error: vvp ended with status $status, see $out/run.log"

# Every line of the run is one of ours or the end of the run
unparsed=$(grep -v -E '^fourstate: (unknown |[0-9]+ samples, )|: \$finish called at ' "$out/run.log" | head -1)
[[ -z $unparsed ]] || finish "FAIL error: unparsed line in $out/run.log: $unparsed"
summary=$(grep -E '^fourstate: [0-9]+ samples, ' "$out/run.log")
[[ -n $summary ]] || finish "FAIL error: the run ended without its summary, see $out/run.log"
unknown=$(sed -E 's/^fourstate: [0-9]+ samples, ([0-9]+) unknown.*/\1/' <<<"$summary")
figure="$target, ${summary#fourstate: }"
if [[ $unknown -eq 0 ]]; then
  finish "PASS $figure"
fi
finish "FAIL $figure; first: $(grep -m1 '^fourstate: unknown' "$out/run.log" | sed 's/^fourstate: unknown //')"
