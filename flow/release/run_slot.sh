#!/bin/bash
# =============================================================================
# run_slot.sh : run a command in one of a few shared slots
# =============================================================================
# Sign-off runs are heavy (a top-level run up to about 21 GB, a bank run
# about 8 GB), so the makes of all revisions share a few slots of each kind:
# a run waits until it holds one, whichever make started it. The lock goes
# with the process and is released when it ends, however it ends.

set -u
dir=$1
slots=$2
shift 2
mkdir -p "$dir"

waited=0
while :; do
    for ((slot = 0; slot < slots; slot++)); do
        exec {lock}>"$dir/slot-$slot.lock"
        if flock -n "$lock"; then
            echo "run_slot: $(basename "$dir") slot $slot after ${waited} s: $*"
            "$@"
            status=$?
            exec {lock}>&-
            exit $status
        fi
        exec {lock}>&-
    done
    sleep 10
    waited=$((waited + 10))
done
