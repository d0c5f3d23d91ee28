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

# stand-alone constraints by mode, each held to the project's port slacks; the raw
# timing model (and the abstract in the slow session) comes between, so that the func
# check also gives the flat figure of each of its arcs
session constraints_func HANDOFF_MODE=func HANDOFF_STEP=constraints
session model HANDOFF_MODE=func HANDOFF_STEP=model
session check_func HANDOFF_MODE=func HANDOFF_STEP=check
session constraints_shift HANDOFF_MODE=shift HANDOFF_STEP=constraints
session check_shift HANDOFF_MODE=shift HANDOFF_STEP=check
