#!/usr/bin/env bash
# usage: tests/crossreset/run.sh
# RTL_FILES lists the RTL to build (design.json's files by default) and BUILD the build folder.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build/tests/crossreset}
mkdir -p "$build"

if [ -z "${RTL_FILES:-}" ]; then
  if ! RTL_FILES=$(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]'); then
    echo "CROSSRESET FAIL: could not read the design files from design.json"
    exit 1
  fi
fi

# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$build/sim" -s crossreset_tb \
    $RTL_FILES sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv tests/crossreset/crossreset_tb.sv \
    > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "CROSSRESET FAIL: iverilog could not build the top"
  exit 1
fi

vvp -n "$build/sim" > "$build/run.log" 2>&1
cat "$build/run.log"
if grep -q '^CROSSRESET PASS' "$build/run.log" && ! grep -q 'FAIL' "$build/run.log"; then
  exit 0
fi
grep -q 'CROSSRESET FAIL' "$build/run.log" || echo "CROSSRESET FAIL: no verdict"
exit 1
