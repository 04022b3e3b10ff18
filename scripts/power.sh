#!/bin/bash
# usage: power.sh NETLIST SPEF|none OUTPUT_DIR, from the project's root
# settings: THREADS, POWER_FROM_FIGURE, POWER_TO_FIGURE, IDLE_LIMIT_PCT, QUARTER_LIMIT_PCT, POWER_SDC
set -o pipefail

netlist=$1
spef=$2
output=$3
threads=${THREADS:-3}
from_figure=${POWER_FROM_FIGURE:-window_start_ns}
to_figure=${POWER_TO_FIGURE:-window_end_ns}
sdc=${POWER_SDC:-constraints/func.sdc}

fail() {
  echo "FAIL power: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist at '$netlist'"
[ "$spef" = none ] || [ -f "$spef" ] || fail "no parasitics at '$spef'"
[ -n "$output" ] || fail "no output folder given"
[ -n "$IDLE_LIMIT_PCT" ] && [ -n "$QUARTER_LIMIT_PCT" ] || fail "IDLE_LIMIT_PCT and QUARTER_LIMIT_PCT must be set"
for tool in python3 verilator sta; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$output" || fail "can't create $output"
here=$(dirname "$0")

python3 "$here/cell_models.py" verilator "$output/cells_verilator.v" || fail "no cell models"
python3 "$here/power_runs.py" runs design.json > "$output/runs.txt" || { cat "$output/runs.txt"; exit 1; }
bench=$(python3 "$here/power_runs.py" bench design.json) || { echo "$bench"; exit 1; }

# one build serves the three runs
verilator --binary --timing -j "$threads" --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_trace --Mdir "$output/obj" -o power_sim \
  tests/power_trace.sv $bench "$netlist" sim/*.sv "$output/cells_verilator.v" \
  > "$output/build.log" 2>&1 || { tail -20 "$output/build.log"; fail "the bench does not build on $netlist"; }

# the first pass finds the window, the second dumps it
while read -r run plusargs; do
  timeout 3600 "$output/obj/power_sim" $plusargs < /dev/null > "$output/$run.log" 2>&1 || fail "run $run ended with status $?"
  window=$(python3 "$here/power_runs.py" window "$output/$run.log" "$from_figure" "$to_figure") || { echo "$window"; exit 1; }
  read -r start end source <<< "$window"
  echo "power: run $run, $start to $end ns ($source)"
  trace=(+trace="$output/$run.vcd" +trace_from_ns="$start")
  [ "$source" = whole ] || trace+=(+trace_to_ns="$end")
  timeout 3600 "$output/obj/power_sim" $plusargs "${trace[@]}" < /dev/null > "$output/$run.trace.log" 2>&1 \
    || fail "traced run $run ended with status $?"
  python3 "$here/power_runs.py" close "$output/$run.vcd" "$end" || exit 1
done < "$output/runs.txt"

while read -r run plusargs; do
  NETLIST=$netlist SPEF=$spef SDC=$sdc VCD=$output/$run.vcd SCOPE=power_trace/bench/dut RUN=$run \
    RESULT=$output/$run.power sta -no_init -exit "$here/power.tcl" < /dev/null > "$output/$run.sta.log" 2>&1 &
done < "$output/runs.txt"
wait

for run in $(cut -d' ' -f1 "$output/runs.txt"); do
  grep "^power ($run)\|^FAIL\|^Annotated\|^vcd \|^unannotated" "$output/$run.sta.log"
  [ -f "$output/$run.power" ] || fail "no power figure for run $run, see $output/$run.sta.log"
done

python3 "$here/power_runs.py" ratios "$output" --idle-limit "$IDLE_LIMIT_PCT" --quarter-limit "$QUARTER_LIMIT_PCT"
