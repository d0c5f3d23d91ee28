#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
status=0

for lanes in 8 4; do
  build=build/tests/latency/lanes$lanes
  mkdir -p "$build"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 \
      --top-module latency_tb -GLANES=$lanes -Mdir "$build/obj" \
      tests/latency/latency_pkg.sv tests/latency/latency_probe.sv \
      rtl/*.sv sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv tests/latency/latency_tb.sv \
      > "$build/compile.log" 2>&1; then
    tail -30 "$build/compile.log"
    echo "LATENCY FAIL: verilator could not build LANES=$lanes"
    status=1
    continue
  fi
  "$build/obj/Vlatency_tb" "$@" > "$build/run.log" 2>&1
  cat "$build/run.log"
  if ! grep -q '^LATENCY PASS' "$build/run.log" || grep -q 'FAIL' "$build/run.log"; then
    grep -q 'LATENCY FAIL' "$build/run.log" || echo "LATENCY FAIL: no verdict (LANES $lanes)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS: first write within 15 cycles at both lane counts"
else
  echo "FAIL: latency test"
fi
exit $status
