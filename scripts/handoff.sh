#!/bin/bash
# usage: scripts/handoff.sh RESULTS OUT CORNER THREADS
set -u
results=$1
out=$2
corner=$3
threads=$4
logs=$out/logs
mkdir -p "$logs"

session() {
    local label=$1
    shift
    env HANDOFF_RESULTS="$results" HANDOFF_OUT="$out" HANDOFF_CORNER="$corner" FLOW_HOME="$FLOW_HOME" "$@" \
        openroad -no_init -exit -threads "$threads" scripts/handoff.tcl > "$logs/${label}_$corner.log" 2>&1 \
        || { tail -20 "$logs/${label}_$corner.log"; echo "handoff: $label at $corner failed"; exit 1; }
    grep '^handoff' "$logs/${label}_$corner.log"
}

# stand-alone constraints by mode, each held to the project's port slacks
for mode in func shift; do
    session constraints_$mode HANDOFF_MODE=$mode HANDOFF_STEP=constraints
    session check_$mode HANDOFF_MODE=$mode HANDOFF_STEP=check
done

# the timing model, and the abstract in the slow session
session model HANDOFF_MODE=func HANDOFF_STEP=model
