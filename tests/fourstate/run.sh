#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
build=build/tests/fourstate
mkdir -p "$build"

if ! iverilog -g2012 -o "$build/sim" -s fourstate_tb \
    rtl/*.sv sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv tests/fourstate/fourstate_tb.sv \
    > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "FOURSTATE FAIL: iverilog could not build the top"
  exit 1
fi

vvp -n "$build/sim" "$@" > "$build/run.log" 2>&1
cat "$build/run.log"
if grep -q '^FOURSTATE PASS' "$build/run.log" && ! grep -q 'FAIL' "$build/run.log"; then
  exit 0
fi
grep -q 'FOURSTATE FAIL' "$build/run.log" || echo "FOURSTATE FAIL: no verdict"
exit 1
