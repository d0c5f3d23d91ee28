#!/usr/bin/env bash
# usage: tests/crossreset/bad_acknowledge.sh
# RTL_DIR names the RTL to copy (rtl by default).
set -u
cd "$(dirname "$0")/../.."
build=build/tests/crossreset_bad
source=${RTL_DIR:-rtl}
rm -rf "$build"
mkdir -p "$build"
cp -r "$source" "$build/rtl"

# the crossing's acknowledge flop set by the main reset instead of cleared, so that while rst_n is low the
# APB side sees an acknowledge that no request has had
if ! perl -0pi -e '$edits += s/(if \(reset\) begin(?:(?!end else)[^;]*;)*?\s*acknowledge <= )1'"'"'b0;/${1}1'"'"'b1;/g;
    END { exit($edits == 1 ? 0 : 1) }' "$build/rtl/kano_cdc.sv"; then
  echo "FAIL: no bad copy made, $source/kano_cdc.sv has no single reset assignment of acknowledge"
  exit 1
fi
diff "$source/kano_cdc.sv" "$build/rtl/kano_cdc.sv" | grep '^[<>]'

if ! files=$(python3 -c 'import json, sys; [print(sys.argv[1] + f[3:]) for f in json.load(open("design.json"))["files"]]' \
    "$build/rtl"); then
  echo "FAIL: could not read the design files from design.json"
  exit 1
fi
RTL_FILES="$files" BUILD="$build/check" bash tests/crossreset/run.sh > "$build/check.log" 2>&1
status=$?
grep -E 'FAIL' "$build/check.log"

# the ID read while rst_n is low waits for the false acknowledge to fall, and the KCMD write caught by
# rst_n completes while rst_n is still low
if [ $status -eq 1 ] && grep -q 'FAIL: A1 ' "$build/check.log" && grep -q 'FAIL: C2 ' "$build/check.log"; then
  echo "PASS: the crossing reset test fails on the bad copy, on the ID read while rst_n is low and on the KCMD write caught by rst_n"
  exit 0
fi
echo "FAIL: the crossing reset test exited $status on the bad copy without failing checks A1 and C2 (see $build/check.log)"
exit 1
