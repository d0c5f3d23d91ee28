#!/bin/bash
# The spare islands (flow/spares.tcl) on the placed database must pass their
# own check (scripts/check_spares.py), and that check must fail on each bad
# copy that tests/spares/bad_copies.py writes: an island removed, every spare
# removed, a gate input left open, a gate swapped to RVT, a gate's dont_touch
# cleared, an input moved to another island's tie, an output wired without
# being listed as used; an absent database fails too. The spare list
# (scripts/spare_list.py) must count 0 used on the good copy and 2 on the wired one.
# usage: tests/spares/run.sh PLACED.odb OUT_DIR
set -u
[ $# -eq 2 ] || { echo "usage: tests/spares/run.sh PLACED.odb OUT_DIR"; exit 1; }
placed=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rm -rf "$out"
mkdir -p "$out"
[ -f "$placed" ] || { echo "spares_test: FAIL cannot read $placed"; exit 1; }

cases=0
failures=0
fault() {
    echo "spares_test: FAIL $1"
    failures=$((failures + 1))
}

# label, database, spares allowed to be used, and PASS or the text the FAIL line must hold
check_case() {
    local label=$1 database=$2 used=$3 wanted=$4
    cases=$((cases + 1))
    local arguments=("$database")
    [ -n "$used" ] && arguments+=(--used "$used")
    openroad -python -no_init -exit -threads 2 "$root/scripts/check_spares.py" "${arguments[@]}" < /dev/null \
        > "$out/$label.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^check_spares: (PASS|FAIL)' "$out/$label.log" | tail -1)
    if [ "$wanted" = PASS ]; then
        if [ $status -eq 0 ] && [ "$verdict" = "check_spares: PASS" ]; then
            echo "spares_test: $label passes, as it must"
        else
            grep '^check_spares: ' "$out/$label.log" | tail -12
            fault "$label exited $status on a good database (log $out/$label.log)"
        fi
    elif [ $status -eq 1 ] && [[ "$verdict" == "check_spares: FAIL "* ]] && grep -qF -- "$wanted" <<< "$verdict"; then
        echo "spares_test: $label fails, as it must, naming \"$wanted\""
    else
        echo "${verdict:-no verdict line}"
        fault "$label exited $status without a FAIL line naming \"$wanted\" (log $out/$label.log)"
    fi
}

# label, database, the used count wanted
list_case() {
    local label=$1 database=$2 wanted=$3
    cases=$((cases + 1))
    openroad -python -no_init -exit -threads 2 "$root/scripts/spare_list.py" "$database" "$out/$label.txt" \
        > "$out/$label.log" 2>&1
    local status=$?
    local summary
    summary=$(grep '^spare_list: ' "$out/$label.log" | tail -1)
    local listed=0 marked=0
    if [ -f "$out/$label.txt" ]; then
        listed=$(grep -vc '^#' "$out/$label.txt")
        marked=$(grep -v '^#' "$out/$label.txt" | grep -c ' used$')
    fi
    if [ $status -eq 0 ] && [[ "$summary" =~ ^spare_list:\ ${listed}\ spares\ in\ [0-9]+\ islands,\ ${wanted}\ used$ ]] \
        && [ "$marked" -eq "$wanted" ] && [ "$listed" -gt 0 ]; then
        echo "spares_test: $label lists $listed spares with $wanted used, as it must"
    else
        echo "${summary:-no summary line}"
        fault "$label exited $status, listing $listed spares with $marked used ($wanted wanted, log $out/$label.log)"
    fi
}

check_case good "$placed" "" PASS
list_case list_good "$placed" 0
check_case unreadable "$out/absent.odb" "" "cannot read database $out/absent.odb"

openroad -python -no_init -exit -threads 2 "$here/bad_copies.py" "$placed" "$out" > "$out/bad_copies.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/cases.txt" ]; then
    grep '^bad_copies' "$out/bad_copies.log"
    tail -3 "$out/bad_copies.log"
    echo "spares_test: FAIL could not write the bad copies (log $out/bad_copies.log)"
    exit 1
fi
grep '^bad_copies' "$out/bad_copies.log"
while IFS='|' read -r label database used wanted; do
    check_case "$label" "$database" "$used" "$wanted"
done < "$out/cases.txt"
list_case list_wired "$out/wired.odb" 2

[ $failures -eq 0 ] || { echo "spares_test: FAIL $failures of $cases cases"; exit 1; }
echo "spares_test: all $cases cases as they must be"
