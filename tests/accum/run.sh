#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
build=build/tests/accum
mkdir -p "$build"
sources="rtl/kano_accum.sv rtl/kano_clock_gate.sv sim/fakeregfile_128x64.sv tests/accum/accum_tb.sv"
status=0

# four-state, so a lost forward reads the model's unknown value
if iverilog -g2012 -o "$build/icarus" -s accum_tb $sources > "$build/icarus_compile.log" 2>&1; then
  vvp -n "$build/icarus" "$@" > "$build/icarus.log" 2>&1
  sed 's/^/icarus: /' "$build/icarus.log"
  grep -q '^ACCUM PASS' "$build/icarus.log" && ! grep -q 'FAIL' "$build/icarus.log" || status=1
else
  cat "$build/icarus_compile.log"
  echo "icarus: could not build"
  status=1
fi

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module accum_tb \
    -Mdir "$build/verilator" $sources > "$build/verilator_compile.log" 2>&1; then
  "$build/verilator/Vaccum_tb" "$@" > "$build/verilator.log" 2>&1
  sed 's/^/verilator: /' "$build/verilator.log"
  grep -q '^ACCUM PASS' "$build/verilator.log" && ! grep -q 'FAIL' "$build/verilator.log" || status=1
else
  tail -30 "$build/verilator_compile.log"
  echo "verilator: could not build"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS: kano_accum against the scoreboard"
else
  echo "FAIL: kano_accum against the scoreboard"
fi
exit $status
