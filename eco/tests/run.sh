#!/usr/bin/env bash
# usage: eco/tests/run.sh [rtl | frozen | design DIR | netlist FILE.v]
# BUILD sets the build folder (default build/eco in the checkout).
set -u

root=$(realpath "$(dirname "$0")/../..")
build=$(realpath -m "${BUILD:-$root/build/eco}")
bench=$root/eco/tests/counter_hold_tb.sv
mode=${1:-rtl}

stop() {
  echo "counter_hold: FAIL $mode: $1"
  exit 1
}

# file list of a design folder, as design.json gives it
design_files() {
  local folder=$1
  if [ -f "$folder/design.json" ]; then
    (cd "$folder" && python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]') |
      sed "s|^|$folder/|"
  else
    ls "$folder"/rtl/*.sv
  fi
}

command -v verilator > /dev/null || stop "verilator is not installed"
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
       -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique
       --top-module counter_hold_tb -o counter_hold -j 4)

case "$mode" in
  rtl)
    work=$build/rtl
    mkdir -p "$work"
    bash "$root/eco/apply.sh" "$work/design" > "$work/apply.log" 2>&1 || {
      cat "$work/apply.log"
      stop "eco/apply.sh failed"
    }
    mapfile -t sources < <(design_files "$work/design")
    sources+=("$work"/design/sim/*.sv)
    ;;
  frozen)
    work=$build/frozen
    mapfile -t sources < <(design_files "$root")
    sources+=("$root"/sim/*.sv)
    ;;
  design)
    [ $# -eq 2 ] && [ -d "$2/rtl" ] || stop "design needs a folder that holds rtl/"
    folder=$(realpath "$2")
    work=$build/design/$(basename "$folder")
    mapfile -t sources < <(design_files "$folder")
    if ls "$folder"/sim/*.sv > /dev/null 2>&1; then
      sources+=("$folder"/sim/*.sv)
    else
      sources+=("$root"/sim/*.sv)
    fi
    ;;
  netlist)
    [ $# -eq 2 ] && [ -f "$2" ] || stop "netlist needs a gate-level Verilog file"
    netlist=$(realpath "$2")
    work=$build/netlist
    mkdir -p "$work"
    command -v yosys > /dev/null || stop "yosys is not installed"

    # cell models from the kit's Liberty, as the scan shift simulation makes them
    nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
    reads=""
    for vt in L R SL; do
      for group in AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120; do
        for file in "$nldm"/asap7sc7p5t_${group%_*}_${vt}VT_TT_nldm_${group#*_}.lib*; do
          [ -f "$file" ] && reads="$reads read_liberty -ignore_miss_func $file;"
        done
      done
    done
    [ -n "$reads" ] || stop "no Liberty files in $nldm"
    yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 ||
      stop "yosys could not read the Liberty files (see $work/yosys.log)"

    # Liberty gives the clock gates no function
    for master in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$netlist" | sort -u); do
      cat <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
    done > "$work/clock_gates.sv"

    python3 "$root/eco/tests/deposit_map.py" "$netlist" "$work/cells.v" "$work/counter_deposit.svh" ||
      stop "the counter flops of $netlist cannot be deposited"
    sources=("$work/cells.v" "$work/clock_gates.sv" "$root"/sim/*.sv "$netlist")
    flags+=(-DNETLIST "+incdir+$work")
    ;;
  *)
    echo "usage: eco/tests/run.sh [rtl | frozen | design DIR | netlist FILE.v]" >&2
    exit 2
    ;;
esac

# build and run
mkdir -p "$work"
log=$work/run.log
rm -f "$log" "$work/obj/counter_hold"
if ! verilator "${flags[@]}" --Mdir "$work/obj" "${sources[@]}" "$bench" > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log" || tail -n 20 "$work/build.log"
  stop "verilator could not build the bench (see $work/build.log)"
fi
"$work/obj/counter_hold" > "$log" 2>&1
status=$?
grep -v '^- ' "$log"
[ $status -eq 0 ] || stop "the simulation exited with $status"

summary=$(grep -E '^counter_hold: (PASS all [0-9]+ checks|FAIL [0-9]+ of [0-9]+ checks)' "$log")
failures=$(grep -c '^counter_hold: FAIL' "$log")
hold_failures=$(grep -c '^counter_hold: FAIL hold: ' "$log")
[ -n "$summary" ] || stop "the bench printed no result"

if [ "$mode" = frozen ]; then
  # the frozen design wraps DROPPED and FRAMING, so only hold checks may fail, and some must
  if [ "$hold_failures" -gt 0 ] && [ "$failures" -eq $((hold_failures + 1)) ]; then
    echo "counter_hold: PASS frozen: $hold_failures hold checks fail on the frozen RTL as they must, every other check passes"
    exit 0
  fi
  stop "the frozen RTL was expected to fail the hold checks alone ($hold_failures hold and $failures in all failed)"
fi

if [ "$failures" -ne 0 ] || ! grep -q '^counter_hold: PASS all' "$log"; then
  stop "$failures failures"
fi
echo "counter_hold: PASS $mode"
exit 0
