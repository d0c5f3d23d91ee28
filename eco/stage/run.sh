#!/usr/bin/env bash
# usage: ECO_DB=DB.odb ECO_OUT=DIR ECO_FINAL=DIR eco/stage/run.sh
# ECO_START_DEF (default: the DEF beside ECO_DB), ECO_THREADS (4),
# ECO_LAYERS (top layers to try, lowest first), ECO_MARGIN (ps, 20)
set -euo pipefail

stage=$(realpath "$(dirname "$0")")
: "${ECO_DB:?ECO_DB names the final database}"
: "${ECO_OUT:?ECO_OUT names a folder for the work}"
: "${ECO_FINAL:?ECO_FINAL names a folder for the final views}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
export ECO_DB ECO_OUT ECO_FINAL FLOW_HOME
start=${ECO_DB%.odb}
export ECO_START_DEF=${ECO_START_DEF:-$start.def}
threads=${ECO_THREADS:-4}
tops=${ECO_LAYERS:-M3 M4 M5 M6 M7}
margin=${ECO_MARGIN:-20}
python=${PYTHON_EXE:-python3}
platform=$FLOW_HOME/platforms/asap7
for view in "$ECO_START_DEF" "$start.sdc" "$start.spef" "$start.gds"; do
  [ -f "$view" ] || { echo "run: FAIL no $view"; exit 1; }
done
mkdir -p "$ECO_OUT" "$ECO_FINAL"
ECO_OUT=$(realpath "$ECO_OUT")
ECO_FINAL=$(realpath "$ECO_FINAL")

run() {
  local log=$1
  shift
  local started=$SECONDS
  "$@" > "$ECO_OUT/$log" 2>&1 || { tail -20 "$ECO_OUT/$log"; echo "run: FAIL $log"; exit 1; }
  echo "run: $log in $((SECONDS - started)) s"
}

run patch.log openroad -no_init -exit -threads "$threads" "$stage/patch.tcl"
grep '^patch:' "$ECO_OUT/patch.log"
export ECO_NETS=$ECO_OUT/changed_nets.txt
export ECO_LOADS=$ECO_OUT/changed_loads.txt

# slack of the start, extracted and estimated from placement, and of the
# patch before routing, estimated the same way
for corner in slow fast; do
  run timing_start_extracted_$corner.log env ECO_SPEF="$start.spef" ECO_CORNER=$corner \
    openroad -no_init -exit -threads "$threads" "$stage/timing.tcl"
  grep '^timing:' "$ECO_OUT/timing_start_extracted_$corner.log"
  run timing_start_$corner.log env ECO_CORNER=$corner \
    openroad -no_init -exit -threads "$threads" "$stage/timing.tcl"
  run timing_placed_$corner.log env ECO_DB="$ECO_OUT/patched.odb" ECO_CORNER=$corner \
    openroad -no_init -exit -threads "$threads" "$stage/timing.tcl"
  grep '^timing:' "$ECO_OUT/timing_placed_$corner.log"
done

# The lowest top layer whose route is clean, keeps every clock and rule
# net's spacing and keeps the slack through the changed nets is taken.
# route.tcl and slack_rule.py exit with 2 where a top fails on its result.
chosen=""
tried=""
for top in $tops; do
  export ECO_WORK=$ECO_OUT/$top
  mkdir -p "$ECO_WORK"
  status=0
  ECO_TOP=$top openroad -no_init -exit -threads "$threads" "$stage/route.tcl" > "$ECO_WORK/route.log" 2>&1 || status=$?
  grep '^route:' "$ECO_WORK/route.log" || true
  if [ $status -eq 2 ]; then
    echo "run: top layer $top rejected by the route"
    tried="$tried, $top rejected by the route"
    continue
  elif [ $status -ne 0 ]; then
    tail -20 "$ECO_WORK/route.log"
    echo "run: FAIL $top/route.log"
    exit 1
  fi
  run "$top/splice.log" openroad -no_init -exit -threads "$threads" "$stage/splice.tcl"
  grep '^splice:' "$ECO_WORK/splice.log"
  run "$top/extract.log" openroad -no_init -exit -threads "$threads" "$stage/extract.tcl"
  for corner in slow fast; do
    run "$top/timing_routed_$corner.log" env ECO_DB="$ECO_WORK/routed.odb" ECO_SPEF="$ECO_WORK/routed.spef" \
      ECO_CORNER=$corner openroad -no_init -exit -threads "$threads" "$stage/timing.tcl"
    grep '^timing:' "$ECO_WORK/timing_routed_$corner.log"
  done
  status=0
  "$python" "$stage/slack_rule.py" "$ECO_OUT" "$ECO_WORK" --margin "$margin" > "$ECO_WORK/slack_rule.log" 2>&1 || status=$?
  cat "$ECO_WORK/slack_rule.log"
  if [ $status -eq 0 ]; then
    chosen=$top
    break
  elif [ $status -eq 2 ]; then
    echo "run: top layer $top rejected by the slack rule"
    tried="$tried, $top rejected by the slack rule"
  else
    echo "run: FAIL $top/slack_rule.log"
    exit 1
  fi
done
if [ -z "$chosen" ]; then
  echo "run: FAIL no top layer of $tops passes${tried}"
  exit 1
fi
work=$ECO_OUT/$chosen
echo "run: top layer $chosen${tried}"

# the spliced design checked on its own
run spacing.log env ECO_SPACING_DEF="$work/routed.def" openroad -no_init -exit -threads "$threads" "$stage/spacing.tcl"
grep '^spacing:' "$ECO_OUT/spacing.log"
run compare_def.log "$python" "$stage/compare_layers.py" "$ECO_START_DEF" "$work/routed.def" --nets "$ECO_NETS"
grep -v '^Warning' "$ECO_OUT/compare_def.log"

# final views, as the flow's finish stage names them
cp "$work/routed.odb" "$ECO_FINAL/6_final.odb"
cp "$work/routed.def" "$ECO_FINAL/6_final.def"
cp "$work/routed.spef" "$ECO_FINAL/6_final.spef"
cp "$start.sdc" "$ECO_FINAL/6_final.sdc"
run final.log openroad -no_init -exit -threads "$threads" "$stage/final.tcl"
grep '^final:' "$ECO_OUT/final.log"
echo "run: 6_final.v differs from the start's in $(diff "$start.v" "$ECO_FINAL/6_final.v" | grep -c '^[<>]') lines"
run spares.log openroad -python -no_init -exit -threads "$threads" "$stage/../../scripts/check_spares.py" \
  "$ECO_FINAL/6_final.odb" --used "$(cat "$ECO_OUT/used_spares.txt")"
grep '^check_spares' "$ECO_OUT/spares.log"

# The stream follows the flow's gds rule. The technology's LEF paths count
# from the DEF's folder, and a wrong one loses the vias with a warning only.
design=$(awk '$1 == "DESIGN" {print $2; exit}' "$ECO_FINAL/6_final.def")
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
cells="$cells $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
# shellcheck disable=SC2086
run klayout_tech.log "$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$ECO_OUT/klayout.lyt" --lef-files $lefs --reference-dir "$ECO_FINAL"
run gds.log env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" \
  -rd in_def="$ECO_FINAL/6_final.def" -rd in_files="$cells" -rd seal_file="" \
  -rd out_file="$ECO_FINAL/6_final.gds" -rd tech_file="$ECO_OUT/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
grep -v '^\s' "$ECO_OUT/gds.log" | grep -v '^Warning' || true
if grep -q "Invalid via name\|Unable to open\|Cannot open" "$ECO_OUT/gds.log"; then
  echo "run: FAIL the stream lost definitions (gds.log)"
  exit 1
fi
run compare_gds.log "$python" "$stage/compare_layers.py" "$start.gds" "$ECO_FINAL/6_final.gds" --tech "$ECO_OUT/klayout.lyt"
grep -v '^Warning' "$ECO_OUT/compare_gds.log"
from_def=$(grep '^compare_layers: changed ' "$ECO_OUT/compare_def.log")
from_gds=$(grep '^compare_layers: changed ' "$ECO_OUT/compare_gds.log")
if [ "$from_def" != "$from_gds" ]; then
  echo "run: FAIL the stream changes other layers than the DEF ($from_gds)"
  exit 1
fi
echo "run: final views in $ECO_FINAL"
