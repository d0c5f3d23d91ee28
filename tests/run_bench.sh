#!/usr/bin/env bash
# usage: tests/run_bench.sh [run ...]
# RTL_FILES replaces the design's file list and BUILD the build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-$root/build/tb}
mkdir -p "$build"

if [ -n "${RTL_FILES:-}" ]; then
  read -r -d '' -a design <<< "$RTL_FILES" || true
elif [ -f design.json ]; then
  mapfile -t design < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
else
  design=(rtl/*.sv)
fi
models=(sim/*.sv)
[ -e "${models[0]}" ] || models=()

runs=(workload quarter idle forward edges rounding kernel flush framing main_reset apb_reset hold)
[ $# -gt 0 ] && runs=("$@")

start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module kano_grd_tb --Mdir "$build/obj" -o bench -j 8 \
  "${design[@]}" "${models[@]}" tb/kano_grd_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "build failed; see $build/build.log"
  exit 1
}
built=$(date +%s.%N)
printf 'built in %.1f s\n' "$(echo "$built - $start" | bc)"

failed=0
total=0
for run in "${runs[@]}"; do
  log="$build/run.$run.log"
  one=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 "+test=$run" +seed=1 +period_ns=0.909 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $one" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^$' "$log" | tail -n 1)
  figure=$(grep -m 1 '^FIGURE channel_cycles' "$log" || true)
  printf '%-11s %6.1f s  %s %s\n' "$run" "$seconds" "$last" "$figure"
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
printf 'runs took %.1f s in all; %d of %d failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
