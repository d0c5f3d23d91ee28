#!/bin/bash
# The scan re-stitch (flow/scan_order.tcl) on the placed database: it must pass
# its own chain check there, and that check must stop on each of four
# deliberately broken stitches (a flop dropped, the last flop moved, a flop
# swapped between two clk chains, one swapped between clk and pclk chains).
# usage: tests/scan_order/run.sh PLACED.odb OUT_DIR
set -u
placed=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
[ -f "$placed" ] || { echo "scan_order_test: FAIL cannot read $placed"; exit 1; }

cases="good drop ends swap clock"
pids=""
for case in $cases; do
    SCAN_ORDER_DB="$placed" SCAN_ORDER_CASE=$case FLOW_HOME="$FLOW_HOME" \
        openroad -no_init -exit -threads 2 "$here/restitch.tcl" > "$out/$case.log" 2>&1 &
    pids="$pids $!"
done
failures=0
set -- $pids
for case in $cases; do
    wait "$1"
    status=$?
    shift
    grep -E '^(scan_order_test|\[(WARNING|ERROR|INFO) FLW-099[0-5]\])' "$out/$case.log" | grep -v 'FLW-0993' | tail -8
    if [ $status -ne 0 ] || ! grep -q '^scan_order_test: ' "$out/$case.log" || grep -q '^scan_order_test: FAIL' "$out/$case.log"; then
        echo "scan_order_test: FAIL case $case (exit $status, log $out/$case.log)"
        failures=$((failures + 1))
    fi
done
[ $failures -eq 0 ] && echo "scan_order_test: all five cases as they must be"
exit $((failures > 0))
