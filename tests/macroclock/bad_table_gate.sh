#!/usr/bin/env bash
# usage: tests/macroclock/bad_table_gate.sh
# RTL_DIR names the RTL to copy (rtl by default).
set -u
cd "$(dirname "$0")/../.."
build=build/tests/macroclock_bad
source=${RTL_DIR:-rtl}
rm -rf "$build"
mkdir -p "$build"
cp -r "$source" "$build/rtl"

# table gate opened by the fetch stage's valid bit alone, so a channel taken into an empty fetch stage
# reads its v word with no table clock edge
if ! perl -0pi -e '$edits += s/assign fetch_clock_enable\s*=[^;]*;/assign fetch_clock_enable = fetched_valid;/g;
    END { exit($edits == 1 ? 0 : 1) }' "$build/rtl/kano_kfetch.sv"; then
  echo "FAIL: no bad copy made, $source/kano_kfetch.sv has no single fetch_clock_enable assignment"
  exit 1
fi
diff "$source/kano_kfetch.sv" "$build/rtl/kano_kfetch.sv" | grep '^[<>]'

if ! files=$(python3 -c 'import json, sys; [print(sys.argv[1] + f[3:]) for f in json.load(open("design.json"))["files"]]' \
    "$build/rtl"); then
  echo "FAIL: could not read the design files from design.json"
  exit 1
fi
RTL_FILES="$files" BUILD="$build/check" bash tests/macroclock/run.sh > "$build/check.log" 2>&1
status=$?
grep -m 5 '^quarter: macro_clock: MISS' "$build/check.log"
grep -E '^quarter |^  kano_grd_tb.dut.ktable.table_ram clk |^(PASS|FAIL)' "$build/check.log"

# the quarter-load run enters an idle fetch stage on every record
if [ $status -eq 1 ] && grep -q '^quarter: macro_clock: MISS kano_grd_tb.dut.ktable.table_ram clk ' "$build/check.log"; then
  echo "PASS: the macro clock check reports the kernel table's missed edges on the bad copy"
  exit 0
fi
echo "FAIL: the macro clock check exited $status on the bad copy without a kernel table miss in the quarter run (see $build/check.log)"
exit 1
