#!/bin/bash
# usage: standin.sh check|fault OUTPUT_DIR [DESIGN_JSON]
set -o pipefail

mode=$1
output=$2
design=${3:-design.json}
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

# the bench with the bank order checker bound into every heap bank and the query read checker into the top, one run
# for each plusarg set. each checker gets its own verdict line.
bench() {
  local rtl_dir=$1 work=$2
  local bank_label="bank index order (survivors 1, 25)"
  local query_label="query read before lane load (survivor 16)"
  local sources plusargs
  sources=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || { say_fail "stand-in bench: $design can't be read"; return; }
  mapfile -t plusargs < <(cd "$root" && python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "$design") || { say_fail "stand-in bench: $design has no bench runs"; return; }
  [ ${#plusargs[@]} -gt 0 ] || { say_fail "stand-in bench: $design has no bench runs"; return; }
  local files=()
  for file in $sources; do
    files+=("$rtl_dir/$(basename "$file")")
  done
  local period
  period=$(cd "$root" && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

  rm -rf "$work"
  mkdir -p "$work"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --timescale 1ns/1ps \
      --top-module levanzo_tkf_tb -Mdir "$work/obj" -o bench "${files[@]}" "$root/tb/levanzo_tkf_tb.sv" \
      "$root"/sim/*.sv "$here/icg_model.sv" "$here/bank_order_check.sv" "$here/query_read_check.sv" \
      > "$work/build.log" 2>&1; then
    say_fail "stand-in bench: the bench does not build (log $work/build.log)"
    return
  fi

  local runs=0 broken=0 bank_failed=0 query_failed=0
  local takes=0 compares=0 ties=0 loads=0 idle=0
  for args in "${plusargs[@]}"; do
    local name=${args//+/}
    name=${name// /,}
    name=$(sed "s#test=[^,]*/#test=#" <<< "$name")
    local log=$work/$name.log
    runs=$((runs + 1))
    (cd "$root" && timeout 300 "$work/obj/bench" $args +period_ns=$period) > "$log" 2>&1
    local code=$?
    local banks queries first bank_fail query_fail
    banks=$(grep -c "^STANDIN bank order: " "$log")
    queries=$(grep -c "^STANDIN query read: " "$log")
    first=$(grep -m1 "^STANDIN FAIL\|BENCH FAIL\|%Error\|Assertion failed" "$log")
    bank_fail=$(grep -m1 "^STANDIN FAIL bank order" "$log")
    query_fail=$(grep -m1 "^STANDIN FAIL query read" "$log")

    if [ -n "$bank_fail" ] && [ $bank_failed -eq 0 ]; then
      say_fail "$bank_label: ${bank_fail#STANDIN FAIL bank order: } in run $name"
      bank_failed=1
    fi
    if [ -n "$query_fail" ] && [ $query_failed -eq 0 ]; then
      if [ "$first" = "$query_fail" ]; then
        say_fail "$query_label: ${query_fail#STANDIN FAIL query read: } in run $name, its first failure"
      else
        say_fail "$query_label: ${query_fail#STANDIN FAIL query read: } in run $name, after another failure: $first"
      fi
      query_failed=1
    fi
    if [ -n "$bank_fail" ] || [ -n "$query_fail" ]; then
      broken=1
      continue
    fi

    if [ $code -eq 124 ]; then
      say_fail "stand-in bench: run $name timed out (log $log)"
      broken=1
    elif [ $code -ne 0 ] || [ -n "$first" ] || ! grep -q "^BENCH PASS" "$log"; then
      say_fail "stand-in bench: run $name did not pass (status $code, log $log)"
      broken=1
    elif [ "$banks" -ne 4 ] || [ "$queries" -ne 1 ]; then
      say_fail "stand-in bench: run $name printed $banks bank summaries and $queries query summaries, not 4 and 1"
      broken=1
    else
      local summary
      summary=$(grep "^STANDIN query read: " "$log")
      echo "      $name: $(echo "$summary" | awk '{print $5}') lane loads checked"
      takes=$((takes + $(grep "^STANDIN bank order: " "$log" | awk '{s += $5} END {print s}')))
      compares=$((compares + $(grep "^STANDIN bank order: " "$log" | awk '{s += $7} END {print s}')))
      ties=$((ties + $(grep "^STANDIN bank order: " "$log" | awk '{s += $10} END {print s}')))
      loads=$((loads + $(echo "$summary" | awk '{print $5}')))
      idle=$((idle + $(echo "$summary" | awk '{print $8}')))
    fi
  done

  if [ $broken -eq 0 ] && [ $bank_failed -eq 0 ]; then
    echo "PASS $bank_label: assertion held in all $runs bench runs ($takes takes, $compares sram compares, $ties score ties)"
  fi
  if [ $broken -eq 0 ] && [ $query_failed -eq 0 ]; then
    echo "PASS $query_label: assertion held in all $runs bench runs ($loads lane loads, $idle cycles without a query access)"
  fi
}

# a design file's copy is proved on its own units, so each proof is written again with the copy's paths
rtl=$root/rtl
proofs=$here
if [ "$design" != design.json ]; then
  rtl=$root/$(dirname "$(cd "$root" && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["files"][0])' "$design")") \
    || { echo "FAIL standin: $design can't be read"; exit 1; }
  [ "$mode" = check ] || { echo "FAIL standin: the faults run on the root's RTL alone"; exit 1; }
  proofs=$output/proofs
  mkdir -p "$proofs"
  for sby_file in "$here"/*.sby; do
    sed -e "s#^\.\./rtl/#$rtl/#" -e "s#^\([a-z_]*\.sv\)\$#$here/\1#" "$sby_file" > "$proofs/$(basename "$sby_file")"
    ! grep -q "^\.\./" "$proofs/$(basename "$sby_file")" || { echo "FAIL standin: $sby_file reads a file outside rtl/"; exit 1; }
  done
fi

if [ "$mode" = check ]; then
  prove heap_drain "heap drain pick (release 1.0 survivor 32)" "$proofs/heap_drain.sby" "" PASS
  prove lane_load "lane product load (survivor 11)" "$proofs/lane_load.sby" proof PASS
  prove reduce_reset "reduce reset flags (survivor 12)" "$proofs/reduce_reset.sby" proof PASS
  bench "$rtl" "$output/bench"
else
  # emit order that never runs out, so a node stays picked after the flop nodes are sent. the clear is cut to
  # two rows as well, because a drain lies more than 512 solver steps behind the full clear.
  heap_rtl=$output/heap_rtl
  queue_rtl=$output/queue_rtl
  query_rtl=$output/query_rtl
  rm -rf "$heap_rtl" "$queue_rtl" "$query_rtl"
  mkdir -p "$heap_rtl" "$queue_rtl" "$query_rtl"
  cp "$root"/rtl/tkf_heap_bank.sv "$heap_rtl"/
  cp "$root"/rtl/*.sv "$queue_rtl"/
  cp "$root"/rtl/*.sv "$query_rtl"/
  sed -i -e 's/emit_d = {emit_q\[6:1\], 1'"'"'b0};/emit_d = {emit_q[6:1], 1'"'"'b1};/' \
    -e "s/if (row_q\[7:0\] == 8'hFF) begin/if (row_q[7:0] == 8'h01) begin/" "$heap_rtl/tkf_heap_bank.sv"

  # youngest entry first, so a bank with two queued candidates takes them out of order
  sed -i -e 's/elder\[i\]\[k\] = older_q\[k\]\[i\];/elder[i][k] = ~older_q[k][i];/' \
    -e 's/elder\[i\]\[k\] = ~older_q\[i\]\[k\];/elder[i][k] = older_q[i][k];/' "$queue_rtl/tkf_cand_queue.sv"

  # no query read in the cycle after a read that no beat took. the macro holds that row while its clock is gated,
  # so the scores stay right and only the query read checker can see the beat that follows.
  sed -i -e 's/^    assign q_rd_en = ready_q;$/    logic held_q;\n\n    always_ff @(posedge clk)\n      held_q <= q_rd_en \& ~accept \& ~rst;\n\n    assign q_rd_en = ready_q \& ~held_q;/' \
    "$query_rtl/tkf_vec_in.sv"

  changed=$({ diff "$root/rtl/tkf_heap_bank.sv" "$heap_rtl/tkf_heap_bank.sv"; diff "$root/rtl/tkf_cand_queue.sv" \
    "$queue_rtl/tkf_cand_queue.sv"; diff "$root/rtl/tkf_vec_in.sv" "$query_rtl/tkf_vec_in.sv"; } | grep -c "^>")
  [ "$changed" -eq 10 ] || { echo "FAIL standin: the defects changed $changed lines, not 10"; exit 1; }

  # the defect is searched by bounded model check, without the helper facts, so that the fact itself fails
  sed -e "s#^\.\./rtl/tkf_heap_bank\.sv#$heap_rtl/tkf_heap_bank.sv#" -e "s#^\.\./#$root/#" \
    -e "s#^\([a-z_]*\.sv\)\$#$here/\1#" -e "s#^mode prove\$#mode bmc#" -e "s#^depth 8\$#depth 80\naigsmt z3#" \
    -e "s#^smtbmc z3\$#abc bmc3#" -e "s#read_slang -D FORMAL#read_slang -D FORMAL -D FACT_ONLY#" \
    "$here/heap_drain.sby" > "$output/heap_drain_fault.sby"
  prove heap_drain_fault "heap drain pick (release 1.0 survivor 32)" "$output/heap_drain_fault.sby" "" FAIL
  prove lane_load_fault "lane product load (survivor 11)" "$here/lane_load.sby" fault FAIL
  prove reduce_reset_fault "reduce reset flags (survivor 12)" "$here/reduce_reset.sby" fault FAIL
  bench "$queue_rtl" "$output/bench_queue_fault"
  bench "$query_rtl" "$output/bench_query_fault"
fi

exit $status
