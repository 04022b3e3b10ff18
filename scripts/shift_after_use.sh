#!/bin/bash
# usage: shift_after_use.sh OUTPUT_DIR [DESIGN_JSON]
set -o pipefail

output=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
design=${2:-$root/design.json}
seeds="1 2 3"

fail() {
  echo "FAIL shift after use: $*"
  exit 1
}

[ -n "$output" ] || fail "no output folder given"
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -r "$design" ] || fail "$design can't be read"
mkdir -p "$output" || fail "can't create $output"
output=$(cd "$output" && pwd)

# paths in the design file lead from the project's root
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  "$design" 2> /dev/null) || fail "$design can't be read"
files=()
for file in $sources; do
  [ -r "$root/$file" ] || fail "$design names $file, which can't be read"
  files+=("$root/$file")
done

rm -rf "$output/obj"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
  --top-module shift_after_use_tb -Mdir "$output/obj" -o bench "${files[@]}" "$root/tests/shift_after_use_tb.sv" \
  "$root"/sim/*.sv "$root/formal/icg_model.sv" > "$output/build.log" 2>&1 \
  || fail "the bench does not build (log $output/build.log)"

scans=0
for seed in $seeds; do
  log=$output/seed_$seed.log
  # a failed assertion aborts the bench, and the shell's own report of that is kept out of the output
  { timeout 60 "$output/obj/bench" +seed=$seed > "$log" 2>&1; } 2> /dev/null
  status=$?
  [ $status -ne 124 ] || fail "seed $seed timed out after 60 s (log $log)"

  # verilator prints the message of a failed immediate assertion after the scope
  assertion=$(grep -m1 "%Error: .*Assertion failed" "$log")
  if [ -n "$assertion" ]; then
    message=$(echo "$assertion" | sed -e 's/^.*Assertion failed in \([^:]*\): *\(.*\)$/\2 (in \1)/' \
      -e 's/ (in shift_after_use_tb\.\(.*\)\.unnamedblk[0-9]*)$/ (in \1)/' -e 's/ (in shift_after_use_tb\./ (in /')
    fail "seed $seed, assertion fired: $message (log $log)"
  fi
  first=$(grep -m1 "%Error\|^SHIFT AFTER USE FAIL" "$log")
  [ -z "$first" ] || fail "seed $seed: ${first#SHIFT AFTER USE FAIL seed $seed: } (log $log)"
  [ $status -eq 0 ] || fail "seed $seed ended with status $status (log $log)"
  verdict=$(grep -m1 "^SHIFT AFTER USE PASS" "$log")
  [ -n "$verdict" ] || fail "seed $seed gave no verdict (log $log)"
  echo "$verdict"
  scans=$((scans + $(echo "$verdict" | sed -e 's/^[^:]*: \([0-9]*\) scans.*$/\1/')))
done

echo "PASS shift after use: seeds ${seeds// /, }, $scans scans checked against the expected results before and" \
  "after a scan shift, no assertion fired"
