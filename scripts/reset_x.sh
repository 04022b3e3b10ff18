#!/bin/bash
# usage: reset_x.sh rtl|DESIGN_JSON|NETLIST OUTPUT_DIR [PLUSARGS...]
set -o pipefail

design=$1
output=$2
shift 2

fail() {
  echo "FAIL reset x ($label): $*"
  exit 1
}

# rtl is the design file at the root. any design file names its sources from the root.
label=$design
design_json=
case $design in
  rtl) design_json=$(dirname "$0")/../design.json ;;
  *.json) design_json=$design ;;
  *) label=$(basename "$design") ;;
esac
[ -n "$output" ] || fail "no output folder given"
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$output" || fail "can't create $output"
here=$(dirname "$0")
root=$here/..

# the RTL instantiates kit cells too, in its clock-gate wrapper
python3 "$here/cell_models.py" icarus "$output/cells_icarus.v" || fail "no cell models"

if [ -n "$design_json" ]; then
  sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || fail "$design_json can't be read"
  files=()
  for file in $sources; do
    files+=("$root/$file")
  done
else
  [ -f "$design" ] || fail "no netlist at '$design'"
  files=("$design")
fi

# concurrent assertions are left to the other simulations, Icarus reads only some of them
iverilog -g2012 -gno-assertions -o "$output/reset_x.vvp" -s reset_x_tb \
  "$root/tests/reset_x_tb.sv" "${files[@]}" "$root"/sim/*.sv "$output/cells_icarus.v" \
  > "$output/compile.log" 2>&1 || { grep -v "ifnone" "$output/compile.log" | head -20; fail "the design does not compile in Icarus"; }

timeout 1800 vvp -n "$output/reset_x.vvp" "$@" 2>&1 | tee "$output/reset_x.log"
status=$?
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^RESET X PASS" "$output/reset_x.log" || fail "$(grep -m1 'unknown control output\|unknown ring' "$output/reset_x.log" || echo 'no verdict from the bench')"
echo "PASS reset x ($label): no control output is unknown after reset"
