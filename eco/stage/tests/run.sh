#!/usr/bin/env bash
# usage: ECO_DB=DB.odb ECO_OUT=DIR ECO_FINAL=DIR eco/stage/tests/run.sh, on the
# folders of a finished eco/stage/run.sh
set -uo pipefail

stage=$(realpath "$(dirname "$0")/..")
: "${ECO_DB:?}" "${ECO_OUT:?}" "${ECO_FINAL:?}" "${FLOW_HOME:?}"
python=${PYTHON_EXE:-python3}
tests=$ECO_OUT/tests
mkdir -p "$tests"
failures=0

# each check must stop on its bad input, with the fault named
expect_failure() {
  local name=$1 log=$2
  shift 2
  local status=0
  "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    echo "tests: FAIL $name passes a bad input"
    failures=$((failures + 1))
  else
    echo "tests: $name stops with $status"
  fi
}

expect_line() {
  local name=$1 log=$2 pattern=$3
  if grep -q -- "$pattern" "$log"; then
    echo "tests: PASS $name: $(grep -m1 -- "$pattern" "$log")"
  else
    echo "tests: FAIL $name: no line with '$pattern' in $log"
    failures=$((failures + 1))
  fi
}

# compare: an M8 wire on a net outside the patch, and a moved cell
"$python" "$stage/tests/bad_inputs.py" grid_and_cell "${ECO_DB%.odb}.def" "$tests/grid_and_cell.def"
expect_failure compare_layers "$tests/compare.log" \
  "$python" "$stage/compare_layers.py" "${ECO_DB%.odb}.def" "$tests/grid_and_cell.def" --nets "$ECO_OUT/changed_nets.txt"
expect_line "compare_layers, M8 wire" "$tests/compare.log" "FAIL power grid layers changed: M8"
expect_line "compare_layers, moved cell" "$tests/compare.log" "FAIL placed cells differ"
expect_line "compare_layers, net outside the list" "$tests/compare.log" "FAIL nets outside the patch differ"

# the same faults in the stream, whose cells carry no instance names
"$python" "$stage/tests/bad_inputs.py" stream "${ECO_DB%.odb}.gds" "$tests/grid_and_cell.gds"
expect_failure "compare_layers on GDS" "$tests/compare_gds.log" \
  "$python" "$stage/compare_layers.py" "${ECO_DB%.odb}.gds" "$tests/grid_and_cell.gds" --tech "$ECO_OUT/klayout.lyt"
expect_line "compare_layers on GDS, M8 box" "$tests/compare_gds.log" "FAIL power grid layers changed: M8"
expect_line "compare_layers on GDS, moved cell" "$tests/compare_gds.log" "FAIL placed cells differ"

# spacing: a piece of the first changed net 10 nm beside a clock root
net=$(head -1 "$ECO_OUT/changed_nets.txt")
"$python" "$stage/tests/bad_inputs.py" near_clock "$ECO_FINAL/6_final.def" "$tests/near_clock.def" \
  --net "$net" --lef "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" --gap 10
expect_failure spacing "$tests/spacing.log" env ECO_SPACING_DEF="$tests/near_clock.def" \
  ECO_NETS="$ECO_OUT/changed_nets.txt" openroad -no_init -exit -threads 1 "$stage/spacing.tcl"
expect_line "spacing, 10 nm from a clock root" "$tests/spacing.log" "spacing miss: $net to clknet_0_.*, 10.0 nm"

# slack rule: the chosen top's routed setup slack of that net 100 ps lower
chosen=$(dirname "$(grep -l '^slack_rule: PASS' "$ECO_OUT"/*/slack_rule.log | head -1)")
mkdir -p "$tests/slack"
for corner in slow fast; do
  cp "$chosen/timing_routed_$corner.log" "$tests/slack/"
done
"$python" "$stage/tests/bad_inputs.py" slack "$chosen/timing_routed_slow.log" "$tests/slack/timing_routed_slow.log" \
  --net "$net" --drop 100
expect_failure slack_rule "$tests/slack_rule.log" "$python" "$stage/slack_rule.py" "$ECO_OUT" "$tests/slack"
expect_line "slack_rule, 100 ps lost" "$tests/slack_rule.log" "$net slow setup.* MISS"

if [ $failures -ne 0 ]; then
  echo "tests: FAIL $failures"
  exit 1
fi
echo "tests: PASS"
