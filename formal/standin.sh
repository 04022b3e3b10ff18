#!/bin/bash
# usage: standin.sh check|fault OUTPUT_DIR
set -o pipefail

mode=$1
output=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
status=0

say_fail() {
  echo "FAIL $*"
  status=1
}

[ "$mode" = check ] || [ "$mode" = fault ] || { echo "FAIL standin: mode must be check or fault"; exit 1; }
[ -n "$output" ] || { echo "FAIL standin: no output folder given"; exit 1; }
for tool in sby yosys yosys-abc z3 verilator python3 timeout; do
  command -v $tool > /dev/null || { echo "FAIL standin: $tool is not installed"; exit 1; }
done
mkdir -p "$output" || { echo "FAIL standin: can't create $output"; exit 1; }
output=$(cd "$output" && pwd)

# one proof task; the verdict is read from the status file that sby writes last
prove() {
  local key=$1 label=$2 sby_file=$3 task=$4 expect=$5
  local work=$output/$key
  rm -rf "$work"
  (cd "$here" && timeout 900 sby -f "$sby_file" -d "$work" $task) > "$work.log" 2>&1
  local verdict
  verdict=$(awk '{print $1}' "$work/status" 2>/dev/null)
  local engine
  engine=$(grep -m1 -o "successful proof by k-induction\|engine_0 (abc pdr) returned PASS" "$work.log")
  case "$verdict" in
    PASS) [ -n "$engine" ] || verdict=UNREAD ;;
    FAIL) grep -q "failed assertion" "$work.log" || verdict=UNREAD ;;
    "") verdict=MISSING ;;
  esac
  if [ "$expect" = PASS ]; then
    if [ "$verdict" = PASS ]; then
      echo "PASS $label: proved unbounded (${engine/engine_0 (abc pdr) returned PASS/abc pdr})"
    elif [ "$verdict" = FAIL ]; then
      say_fail "$label: counterexample, $(grep -m1 -o 'failed assertion.*' "$work.log")"
    else
      say_fail "$label: no proof, sby status $verdict (log $work.log)"
    fi
  else
    if [ "$verdict" = FAIL ]; then
      say_fail "$label: counterexample on the defect, $(grep -m1 -o 'failed assertion.*' "$work.log")"
    else
      echo "MISSED $label: the defect was not found, sby status $verdict (log $work.log)"
    fi
  fi
}

# the bench with the bank order checker bound into every heap bank, one run for each plusarg set
bench() {
  local label=$1 rtl_dir=$2 work=$3
  local sources plusargs
  sources=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || { say_fail "$label: design.json can't be read"; return; }
  mapfile -t plusargs < <(cd "$root" && python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)') || { say_fail "$label: design.json has no bench runs"; return; }
  local files=()
  for file in $sources; do
    files+=("$rtl_dir/$(basename "$file")")
  done
  local period
  period=$(cd "$root" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

  rm -rf "$work"
  mkdir -p "$work"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --timescale 1ns/1ps \
      --top-module levanzo_tkf_tb -Mdir "$work/obj" -o bench "${files[@]}" "$root/tb/levanzo_tkf_tb.sv" \
      "$root"/sim/*.sv "$here/icg_model.sv" "$here/bank_order_check.sv" > "$work/build.log" 2>&1; then
    say_fail "$label: the bench does not build (log $work/build.log)"
    return
  fi

  local failed=0 runs=0 takes=0 ties=0 compares=0
  for args in "${plusargs[@]}"; do
    local name=${args//+/}
    name=${name// /,}
    local log=$work/$name.log
    runs=$((runs + 1))
    (cd "$root" && timeout 300 "$work/obj/bench" $args +period_ns=$period) > "$log" 2>&1
    local code=$?
    local banks
    banks=$(grep -c "^STANDIN bank order: " "$log")
    if grep -q "^STANDIN FAIL bank order" "$log"; then
      say_fail "$label: $(grep -m1 '^STANDIN FAIL bank order' "$log" | sed 's/^STANDIN FAIL bank order: //') in run $name"
      failed=1
    elif [ $code -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      say_fail "$label: bench run $name did not pass (status $code, log $log)"
      failed=1
    elif [ "$banks" -ne 4 ]; then
      say_fail "$label: run $name printed $banks bank summaries, not 4"
      failed=1
    else
      takes=$((takes + $(grep "^STANDIN bank order: " "$log" | awk '{s += $5} END {print s}')))
      compares=$((compares + $(grep "^STANDIN bank order: " "$log" | awk '{s += $7} END {print s}')))
      ties=$((ties + $(grep "^STANDIN bank order: " "$log" | awk '{s += $10} END {print s}')))
    fi
  done
  if [ $failed -eq 0 ]; then
    echo "PASS $label: assertion held in all $runs bench runs ($takes takes, $compares sram compares, $ties score ties)"
  fi
}

if [ "$mode" = check ]; then
  prove heap_drain "heap drain pick (survivor 32)" "$here/heap_drain.sby" "" PASS
  prove lane_load "lane product load (survivor 11)" "$here/lane_load.sby" proof PASS
  prove reduce_reset "reduce reset flags (survivor 12)" "$here/reduce_reset.sby" proof PASS
  bench "bank index order (survivors 1, 24)" "$root/rtl" "$output/bench"
else
  # emit order that never runs out, so a node stays picked after the flop nodes are sent. the clear is cut to
  # two rows as well, because a drain lies more than 512 solver steps behind the full clear.
  heap_rtl=$output/heap_rtl
  queue_rtl=$output/queue_rtl
  rm -rf "$heap_rtl" "$queue_rtl"
  mkdir -p "$heap_rtl" "$queue_rtl"
  cp "$root"/rtl/tkf_heap_bank.sv "$heap_rtl"/
  cp "$root"/rtl/*.sv "$queue_rtl"/
  sed -i -e 's/emit_d = {emit_q\[6:1\], 1'"'"'b0};/emit_d = {emit_q[6:1], 1'"'"'b1};/' \
    -e "s/if (row_q\[7:0\] == 8'hFF) begin/if (row_q[7:0] == 8'h01) begin/" "$heap_rtl/tkf_heap_bank.sv"
  # youngest entry first, so a bank with two queued candidates takes them out of order
  sed -i -e 's/elder\[i\]\[k\] = older_q\[k\]\[i\];/elder[i][k] = ~older_q[k][i];/' \
    -e 's/elder\[i\]\[k\] = ~older_q\[i\]\[k\];/elder[i][k] = older_q[i][k];/' "$queue_rtl/tkf_cand_queue.sv"
  changed=$({ diff "$root/rtl/tkf_heap_bank.sv" "$heap_rtl/tkf_heap_bank.sv"; diff "$root/rtl/tkf_cand_queue.sv" \
    "$queue_rtl/tkf_cand_queue.sv"; } | grep -c "^>")
  [ "$changed" -eq 4 ] || { echo "FAIL standin: the defects changed $changed lines, not 4"; exit 1; }

  # the defect is searched by bounded model check, without the helper facts, so that the fact itself fails
  sed -e "s#^\.\./rtl/tkf_heap_bank\.sv#$heap_rtl/tkf_heap_bank.sv#" -e "s#^\.\./#$root/#" \
    -e "s#^\([a-z_]*\.sv\)\$#$here/\1#" -e "s#^mode prove\$#mode bmc#" -e "s#^depth 8\$#depth 80\naigsmt z3#" \
    -e "s#^smtbmc z3\$#abc bmc3#" -e "s#read_slang -D FORMAL#read_slang -D FORMAL -D FACT_ONLY#" \
    "$here/heap_drain.sby" > "$output/heap_drain_fault.sby"
  prove heap_drain_fault "heap drain pick (survivor 32)" "$output/heap_drain_fault.sby" "" FAIL
  prove lane_load_fault "lane product load (survivor 11)" "$here/lane_load.sby" fault FAIL
  prove reduce_reset_fault "reduce reset flags (survivor 12)" "$here/reduce_reset.sby" fault FAIL
  bench "bank index order (survivors 1, 24)" "$queue_rtl" "$output/bench_fault"
fi

exit $status
