#!/bin/bash
# usage: sram_scan.sh OUTPUT_DIR [fault]; CHECK_DESIGN names a design file other than the root's
set -o pipefail

output=$1
mode=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")

fail() {
  echo "FAIL sram scan: $*"
  exit 1
}

[ -n "$output" ] || fail "no output folder given"
[ -z "$mode" ] || [ "$mode" = fault ] || fail "the second argument must be fault or nothing"
for tool in verilator python3 timeout diff; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$output" || fail "can't create $output"
output=$(cd "$output" && pwd)

design=${CHECK_DESIGN:-design.json}
sources=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design can't be read"
files=()
for file in $sources; do
  files+=("$root/$file")
done

# the query wrapper's gate with its test enable tied low, in a copy of the RTL
if [ "$mode" = fault ]; then
  rtl=$output/rtl
  rm -rf "$rtl"
  mkdir -p "$rtl"
  files=()
  for file in $sources; do
    cp "$root/$file" "$rtl/" || fail "the RTL can't be copied"
    files+=("$rtl/$(basename "$file")")
  done
  sed -i -e 's/^    \.test_en(test_en),$/    .test_en(1'"'"'b0),/' "$rtl/tkf_sram_query.sv"
  changed=$(diff "$root/rtl/tkf_sram_query.sv" "$rtl/tkf_sram_query.sv" | grep -c "^>")
  [ "$changed" -eq 1 ] || fail "the fault changed $changed lines of tkf_sram_query.sv, not 1"
  echo "sram scan: query wrapper's gate test enable tied low in $rtl"
fi

rm -rf "$output/obj"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
  --top-module sram_scan_tb -Mdir "$output/obj" -o bench "${files[@]}" "$root/tests/sram_scan_monitor.sv" \
  "$root/tests/sram_scan_tb.sv" "$root"/sim/*.sv "$root/formal/icg_model.sv" > "$output/build.log" 2>&1 \
  || fail "the bench does not build (log $output/build.log)"
grep -qs "SRAM clock gate" "$output"/obj/*.cpp || fail "the build holds no SRAM clock gate assertion"

log=$output/sram_scan.log
timeout 120 "$output/obj/bench" > "$log" 2>&1
status=$?
grep "^SRAM SCAN u_" "$log"

# the first failure is named, the wrapper assertion's ahead of all others
missing="no clock edge in a cycle where the macro samples its enable set"
extra="a clock edge reached the macro in a cycle where its enable was clear"
fired=$(grep -m1 -o "SRAM clock gate .*: \($missing\|$extra\)" "$log")
[ $status -ne 124 ] || fail "the simulation timed out (log $log)"
[ -z "$fired" ] || fail "wrapper assertion fired, ${fired#SRAM clock gate } (log $log)"
first=$(grep -m1 "%Error\|^SRAM SCAN FAIL" "$log")
[ -z "$first" ] || fail "$first (log $log)"
[ $status -eq 0 ] || fail "the simulation ended with status $status (log $log)"
summaries=$(grep -c "^SRAM SCAN u_" "$log")
[ "$summaries" -eq 5 ] || fail "the bench printed $summaries wrapper summaries, not 5 (log $log)"
grep -q "^SRAM SCAN PASS" "$log" || fail "no verdict from the bench (log $log)"
echo "PASS sram scan: all 5 macros clocked in every scan_en cycle with ce set or clear, no wrapper assertion fired"
