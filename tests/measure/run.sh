#!/bin/bash
# Each measurement script must report a miss (exit 1) on a bad input: a copy of
# the placed block with its flops taken off their clock gates (gated_share), a
# copy with every cell swapped to SLVT (slvt_share), the placed block before its
# clock tree (clock_report), and power figures with idle and quarter load over
# their limits (power_ratios), a copy with a wire through the notch
# (check_floorplan), and stand-alone constraints with one input delay moved
# (handoff.tcl, check step). An exit of 0 or of 2 (could not run) fails here.
# usage: tests/measure/run.sh PLACED.odb OUT_DIR
set -u
placed=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rm -rf "$out"
mkdir -p "$out"
openroad -python -no_init -exit "$here/bad_copies.py" "$placed" "$out" > "$out/bad_copies.log" 2>&1 \
    || { cat "$out/bad_copies.log"; echo "measure: could not write the bad copies"; exit 1; }
grep '^bad_copies' "$out/bad_copies.log"

failures=0
expect_miss() {
    local label=$1
    shift
    "$@" > "$out/$label.log" 2>&1
    local status=$?
    grep -E '^(gated_share|slvt_share|clock_report|power_ratios|handoff|MISS)' "$out/$label.log" | tail -3
    if [ $status -eq 1 ]; then
        echo "measure: $label reports a miss on its bad input, as it must"
    else
        echo "measure: FAIL $label exited $status on its bad input (1 wanted)"
        failures=$((failures + 1))
    fi
}

expect_miss gated_share openroad -python -no_init -exit "$root/scripts/gated_share.py" "$out/ungated.odb"
expect_miss slvt_share openroad -python -no_init -exit "$root/scripts/slvt_share.py" "$out/slvt.odb"
expect_miss clock_report env CLOCK_REPORT_DB="$placed" CLOCK_REPORT_CORNER=slow \
    CLOCK_REPORT_SDC="$root/constraints/func.sdc" FLOW_HOME="$FLOW_HOME" \
    openroad -no_init -exit "$root/scripts/clock_report.tcl"
expect_miss check_floorplan openroad -python -no_init -exit "$root/scripts/check_floorplan.py" \
    "$(dirname "$placed")/2_floorplan.odb" "$out/notch_wire.odb" "$root/flow/config.mk"
handoff() {
    (cd "$root" && env HANDOFF_DATABASE="$placed" HANDOFF_SPEF= HANDOFF_OUT="$out/handoff" HANDOFF_CORNER=slow \
        HANDOFF_MODE=func HANDOFF_STEP=$1 FLOW_HOME="$FLOW_HOME" openroad -no_init -exit scripts/handoff.tcl)
}
if handoff constraints > "$out/handoff_constraints.log" 2>&1 && handoff check > "$out/handoff_good.log" 2>&1; then
    echo "measure: handoff stand-alone constraints give the placed block's port slacks"
else
    tail -3 "$out/handoff_constraints.log" "$out/handoff_good.log" 2>/dev/null
    echo "measure: FAIL handoff could not write or match its stand-alone constraints"
    failures=$((failures + 1))
fi
perl -pi -e '$moved = 1 if !$moved && s/(set_input_delay -clock clk -max )([0-9.]+)/$1.($2 + 50)/e' \
    "$out/handoff/func_SS.sdc"
expect_miss handoff handoff check
expect_miss power_ratios python3 "$root/scripts/power_ratios.py" "$root/tests/cases/power/full.json" \
    "$root/tests/cases/power/quarter_high.json" "$root/tests/cases/power/idle_high.json"

# and the same power script passes figures within its limits
if python3 "$root/scripts/power_ratios.py" "$root/tests/cases/power/full.json" \
    "$root/tests/cases/power/quarter.json" "$root/tests/cases/power/idle.json" > "$out/power_ratios_good.log" 2>&1; then
    echo "measure: power_ratios passes figures within its limits"
else
    cat "$out/power_ratios_good.log"
    echo "measure: FAIL power_ratios misses figures within its limits"
    failures=$((failures + 1))
fi

[ $failures -eq 0 ] || { echo "measure: $failures failures"; exit 1; }
echo "measure: every measurement script fails on its bad input"
