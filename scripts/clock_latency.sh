#!/bin/bash
# usage: clock_latency.sh ODB SPEF|placement OUTPUT_DIR, from the project's root; THREADS sessions at a time
set -o pipefail

odb=$1
spef=$2
output=$3
threads=${THREADS:-3}

fail() {
  echo "FAIL clock latency: $*"
  exit 1
}

[ -f "$odb" ] || fail "no database at '$odb'"
[ "$spef" = placement ] || [ -f "$spef" ] || fail "no parasitics at '$spef'"
[ -n "$output" ] || fail "no output folder given"
command -v openroad > /dev/null || fail "openroad is not installed"
mkdir -p "$output" || fail "can't create $output"
rm -f "$output"/*.latency
here=$(dirname "$0")

# one session for each corner and mode, since several corners in one session mix their latencies
for corner in slow fast; do
  for mode in func capture shift; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    ODB=$odb SPEF=$spef CORNER=$corner MODE=$mode RESULT=$output/${corner}_$mode.latency \
      openroad -no_init -threads 1 -exit "$here/clock_latency.tcl" < /dev/null > "$output/${corner}_$mode.log" 2>&1 &
  done
done
wait

printf "%-6s %-8s %-9s %6s %9s %9s %9s %9s\n" corner mode clock sinks "min ps" "max ps" "mean ps" "skew ps"
status=0
for corner in slow fast; do
  for mode in func capture shift; do
    if [ -s "$output/${corner}_$mode.latency" ]; then
      while read -r row_corner row_mode clock sinks low high mean skew; do
        printf "%-6s %-8s %-9s %6d %9.1f %9.1f %9.1f %9.1f\n" $row_corner $row_mode $clock $sinks $low $high $mean $skew
      done < "$output/${corner}_$mode.latency"
    else
      grep -m1 "^FAIL\|^Error" "$output/${corner}_$mode.log" || echo "FAIL clock latency ($corner $mode): no result, see $output/${corner}_$mode.log"
      status=1
    fi
  done
done
[ $status -eq 0 ] || fail "some corners or modes could not be measured"
echo "PASS clock latency: every register clock pin is clocked at both corners and in every mode"
