#!/usr/bin/env bash
# usage: eco/tests/mutants.sh [--locked] [NAME ...]
# BUILD sets the build folder (default build/eco in the checkout). With
# --locked the locked bench runs on each mutant as well.
set -u

root=$(realpath "$(dirname "$0")/../..")
build=$(realpath -m "${BUILD:-$root/build/eco}")/mutants
counters=rtl/kano_counters.sv

# each mutant is one sed edit of the patched counters
declare -A edits=(
  [term_dropped]="s/ \&\& !(HELD\[i\] \&\& value\[31\])//"
  [dropped_only]="s/HELD = 7'b101_0000/HELD = 7'b001_0000/"
  [framing_only]="s/HELD = 7'b101_0000/HELD = 7'b100_0000/"
  [flushes_for_framing]="s/HELD = 7'b101_0000/HELD = 7'b011_0000/"
  [reuses_for_dropped]="s/HELD = 7'b101_0000/HELD = 7'b100_1000/"
  [bit_30]="s/HELD\[i\] \&\& value\[31\]/HELD[i] \&\& value[30]/"
  [records_held]="s/HELD = 7'b101_0000/HELD = 7'b101_0001/"
  [channels_held]="s/HELD = 7'b101_0000/HELD = 7'b101_0010/"
  [reads_held]="s/HELD = 7'b101_0000/HELD = 7'b101_0100/"
  [reuses_held]="s/HELD = 7'b101_0000/HELD = 7'b101_1000/"
  [flushes_held]="s/HELD = 7'b101_0000/HELD = 7'b111_0000/"
  [reset_blocked]="s/(reset || (increment\[i\] != 7'd0 \&\& !(HELD\[i\] \&\& value\[31\])))/((reset || increment[i] != 7'd0) \&\& !(HELD[i] \&\& value[31]))/"
  [stop_below]="s/HELD\[i\] \&\& value\[31\]/HELD[i] \&\& (value[31] || \&value[30:6])/"
  [stop_on_dropped]="s/HELD\[i\] \&\& value\[31\]/HELD[i] \&\& count[4][31]/"
  [stop_at_exactly]="s/HELD\[i\] \&\& value\[31\]/HELD[i] \&\& value == 32'h8000_0000/"
)
order=(term_dropped dropped_only framing_only flushes_for_framing reuses_for_dropped bit_30
       records_held channels_held reads_held reuses_held flushes_held reset_blocked
       stop_below stop_on_dropped stop_at_exactly)
locked=0
if [ "${1:-}" = --locked ]; then
  locked=1
  shift
fi
[ $# -gt 0 ] && order=("$@")

mkdir -p "$build"
bash "$root/eco/apply.sh" "$build/base" > "$build/apply.log" 2>&1 || {
  cat "$build/apply.log"
  echo "mutants: FAIL eco/apply.sh failed"
  exit 1
}

killed=0
survived=0
void=0
for name in "${order[@]}"; do
  if [ -z "${edits[$name]:-}" ]; then
    echo "mutants: FAIL no mutant $name"
    void=$((void + 1))
    continue
  fi
  copy=$build/$name
  rm -rf "$copy"
  cp -R "$build/base" "$copy"
  sed -i -e "${edits[$name]}" "$copy/$counters"
  if cmp -s "$build/base/$counters" "$copy/$counters"; then
    echo "mutants: VOID $name (the edit matched nothing)"
    void=$((void + 1))
    continue
  fi
  diff "$build/base/$counters" "$copy/$counters" | grep '^>' | sed "s/^> */mutants: $name: /"

  BUILD=$build bash "$root/eco/tests/run.sh" design "$copy" > "$copy.log" 2>&1
  if grep -q '^counter_hold: FAIL design: verilator could not build' "$copy.log" ||
      ! grep -qE '^counter_hold: (PASS all|FAIL [0-9]+ of)' "$copy.log"; then
    echo "mutants: VOID $name (no result from the bench, see $copy.log)"
    void=$((void + 1))
  elif grep -q '^counter_hold: PASS design' "$copy.log"; then
    echo "mutants: SURVIVED $name"
    survived=$((survived + 1))
  else
    first=$(grep -m 1 '^counter_hold: FAIL' "$copy.log" | sed 's/^counter_hold: FAIL //')
    echo "mutants: KILLED $name by $(grep -cE '^counter_hold: FAIL (hold|wrap|start):' "$copy.log") checks, first: $first"
    killed=$((killed + 1))
  fi

  # the locked bench never nears 2^31, so it is expected to pass on every mutant
  if [ $locked -eq 1 ]; then
    if BUILD=$copy.bench bash "$copy/tests/run_bench.sh" > "$copy.bench.log" 2>&1; then
      echo "mutants: $name passes the locked bench ($(tail -n 1 "$copy.bench.log"))"
    else
      echo "mutants: $name fails the locked bench ($(tail -n 1 "$copy.bench.log"))"
    fi
  fi
done

echo "mutants: $killed killed, $survived survived, $void void of ${#order[@]}"
[ $survived -eq 0 ] && [ $void -eq 0 ]
