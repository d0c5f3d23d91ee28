#!/usr/bin/env bash
# usage: eco/apply.sh OUT_DIR
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
patches=(eco/rtl.patch eco/model.patch)

if [ $# -ne 1 ] || [ -z "$1" ]; then
  echo "usage: eco/apply.sh OUT_DIR" >&2
  exit 2
fi
out=$(realpath -m "$1")
# the path as given, links kept, for the design file below (build/ may be a link)
out_named=$(realpath -m -s "$1")

# the copy is patched, never the checkout, so OUT_DIR must lie outside it or in its build folder
case "$out/" in
  "$root/build/"?*) ;;
  "$root/"*)
    echo "apply: $out is inside the checkout; choose a folder outside it or under build/" >&2
    exit 2
    ;;
esac
case "$root/" in
  "$out/"*)
    echo "apply: $out holds the checkout; choose another folder" >&2
    exit 2
    ;;
esac

mkdir -p "$out"

# a folder from an earlier run is emptied, any other one must be empty already
if [ -e "$out/.eco_copy" ]; then
  find "$out" -mindepth 1 -maxdepth 1 -exec rm -rf {} +
elif [ -n "$(ls -A "$out")" ]; then
  echo "apply: $out is not empty and was not written by eco/apply.sh" >&2
  exit 2
fi

cd "$root"
for patch in "${patches[@]}"; do
  if [ ! -f "$patch" ]; then
    echo "apply: $patch is missing" >&2
    exit 1
  fi
done

# design, macro models, model and the locked bench with its vectors
mkdir -p "$out/tests"
cp -R rtl sim model tb "$out/"
cp -R tests/cases "$out/tests/"
cp tests/run_bench.sh "$out/tests/"
cp design.json "$out/"
rm -rf "$out/model/__pycache__" "$out/model/.pytest_cache" "$out/tests/cases/__pycache__"
{
  echo "source $root"
  echo "commit $(git -C "$root" rev-parse HEAD 2>/dev/null || echo unknown)"
} > "$out/.eco_copy"

# every hunk must match exactly (no fuzz), and a patch that is already in is refused
for patch in "${patches[@]}"; do
  if ! log=$(patch -d "$out" -p1 --dry-run --forward --batch --fuzz=0 -i "$root/$patch" 2>&1); then
    echo "$log" | sed 's/^/  /' >&2
    echo "apply: FAIL $patch does not apply cleanly to the copy of $root" >&2
    exit 1
  fi
done
for patch in "${patches[@]}"; do
  patch -d "$out" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet -i "$root/$patch"
  echo "apply: $patch applied in $out"
done

# sign-off reads a design's files from the project's root, so the copy's own
# design.json names the patched RTL and model by their paths from there (the
# bench, its vectors and the flow's files are the checkout's, unpatched); a
# copy outside the checkout gets none
case "$out_named/" in
  "$root/"*)
    python3 - "$root" "$out_named" <<'PY'
import json
import os
import sys

root, out = sys.argv[1:3]
prefix = os.path.relpath(out, root)
with open(os.path.join(root, "design.json")) as handle:
    design = json.load(handle)
design["files"] = [os.path.join(prefix, name) for name in design["files"]]
design["model"] = os.path.join(prefix, design["model"])
with open(os.path.join(out, "eco_design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"apply: {os.path.join(prefix, 'eco_design.json')} names the patched RTL and model")
PY
    ;;
esac
