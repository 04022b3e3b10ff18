#!/bin/bash
# usage: scan_shift.sh NETLIST OUTPUT_DIR [FLOW_LOGS] [CUT_CHAIN]
set -o pipefail

netlist=$1
output=$2
logs=$3
cut_chain=$4

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist at '$netlist'"
[ -n "$output" ] || fail "no output folder given"
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$output" || fail "can't create $output"
here=$(dirname "$0")
root=$here/..

python3 "$here/cell_models.py" icarus "$output/cells_icarus.v" || fail "no cell models"

trace=(python3 "$here/scan_chains.py" "$netlist" --plusargs "$output/chains.args")
if [ -n "$logs" ]; then
  trace+=(--logs "$logs")
fi

# a chain cut in a copy of the netlist, against the lengths of the intact one
simulated=$netlist
if [ -n "$cut_chain" ]; then
  trace+=(--cut "$cut_chain" --cut-output "$output/cut.v")
  simulated=$output/cut.v
fi
"${trace[@]}" | tee "$output/chains.log" || fail "chains could not be traced"

iverilog -g2012 -o "$output/scan_shift.vvp" -s scan_shift_tb \
  "$root/tests/scan_shift_tb.sv" "$simulated" "$root"/sim/*.sv "$output/cells_icarus.v" \
  > "$output/compile.log" 2>&1 || { tail -20 "$output/compile.log"; fail "the netlist does not compile"; }

timeout 1800 vvp -n "$output/scan_shift.vvp" $(cat "$output/chains.args") 2>&1 | tee "$output/scan_shift.log"
status=$?
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^SCAN PASS" "$output/scan_shift.log" || fail "$(grep -m1 '^SCAN FAIL' "$output/scan_shift.log" || echo 'no verdict from the bench')"
echo "PASS scan shift: every chain of $(basename "$netlist") shifts"
