#!/usr/bin/env bash
# usage: tests/macroclock/run.sh [run ...]
# RTL_FILES replaces the design's file list and BUILD the build folder, as for tests/run_bench.sh.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build/tests/macroclock}
jobs=3
rm -rf "$build"
mkdir -p "$build"

# the bench's own runs and design files
if ! mapfile -t runs < <(python3 -c 'import json; [print(p.split("=", 1)[1]) for p in json.load(open("design.json"))["bench"]["plusargs"] if p.startswith("+test=")]') \
    || [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL: macro clock check could not read the bench runs from design.json"
  exit 1
fi
[ $# -gt 0 ] && runs=("$@")

if [ -n "${RTL_FILES:-}" ]; then
  read -r -d '' -a design <<< "$RTL_FILES" || true
elif ! mapfile -t design < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]') \
    || [ ${#design[@]} -eq 0 ]; then
  echo "FAIL: macro clock check could not read the design files from design.json"
  exit 1
fi

# bench with a monitor bound to every macro clock pin
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module kano_grd_tb --Mdir "$build/obj" -o bench -j $jobs \
    "${design[@]}" sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv tb/kano_grd_tb.sv \
    tests/macroclock/macro_clock_monitor.sv > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "FAIL: macro clock check could not build the bench; see $build/build.log"
  exit 1
fi
echo "built in $(($(date +%s) - start)) s"

# runs, three at a time; a run that hangs is stopped and counts as failed
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do wait -n; done
  timeout 600 "$build/obj/bench" +verilator+seed+1 "+test=$run" +seed=1 +period_ns=0.909 \
    > "$build/run.$run.log" 2>&1 &
done
wait

# eight banks with rclk and wclk, and the kernel table with clk
pins=17
failed=0
printf 'run\tmacro\tpin\taccesses\tedges\tmisses\n' > "$build/counts.tsv"
for run in "${runs[@]}"; do
  log="$build/run.$run.log"
  verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log" || echo "no bench verdict")
  grep '^macro_clock: MISS ' "$log" | sed "s/^/$run: /"
  awk -v run="$run" '$1 == "macro_clock:" && $2 != "MISS" { print run "\t" $2 "\t" $3 "\t" $5 "\t" $7 "\t" $9 }' \
    "$log" >> "$build/counts.tsv"
  read -r seen accesses misses < <(awk -v run="$run" '$1 == run { n++; a += $4; m += $6 } END { print n + 0, a + 0, m + 0 }' \
    "$build/counts.tsv")
  problem=""
  [ "$verdict" = "BENCH PASS" ] || problem="$problem, the bench did not pass, so only part of the run was checked"
  [ "$seen" -eq $pins ] || problem="$problem, $seen of $pins macro clock pins reported"
  [ "$accesses" -gt 0 ] || problem="$problem, no macro access seen"
  [ "$misses" -eq 0 ] || problem="$problem, $misses accesses without a clock edge"
  printf '%-11s %-10s %2d pins %8d accesses %5d misses%s\n' "$run" "$verdict" "$seen" "$accesses" "$misses" "$problem"
  [ -z "$problem" ] || failed=$((failed + 1))
done

# per pin over all runs, for the power figures too
echo "accesses and edges per macro clock pin over ${#runs[@]} runs:"
awk -F '\t' 'NR > 1 { key = $2 " " $3; if (!(key in a)) order[n++] = key; a[key] += $4; e[key] += $5; m[key] += $6 }
  END { for (i = 0; i < n; i++) { k = order[i]; printf "  %-50s accesses %8d edges %8d misses %d\n", k, a[k], e[k], m[k] } }' \
  "$build/counts.tsv"
idle=$(awk -F '\t' 'NR > 1 { key = $2 " " $3; a[key] += $4 } END { for (k in a) if (a[k] == 0) n++; print n + 0 }' "$build/counts.tsv")
if [ "$idle" -ne 0 ]; then
  echo "$idle macro clock pins saw no access in any run, so they were never checked"
  failed=$((failed + 1))
fi

echo "counts in $build/counts.tsv; $(($(date +%s) - start)) s in all"
if [ $failed -eq 0 ]; then
  echo "PASS: every macro access has its clock edge in ${#runs[@]} bench runs"
  exit 0
fi
echo "FAIL: macro clock check, $failed runs or pin totals failed as listed above"
exit 1
