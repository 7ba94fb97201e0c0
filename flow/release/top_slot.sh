#!/bin/bash
# =============================================================================
# top_slot.sh : run a command in one of the top-level sign-off slots
# =============================================================================
# A top-level sign-off run takes up to about 21 GB, so the makes of all
# revisions share SLOTS slots: a run waits until it holds one, whichever
# make started it. The lock goes with the process and is released when it
# ends, however it ends.

set -u
dir=$1
shift
slots=${SIGNOFF_TOP_SLOTS:-2}
mkdir -p "$dir"

waited=0
while :; do
    for ((slot = 0; slot < slots; slot++)); do
        exec {lock}>"$dir/top-slot-$slot.lock"
        if flock -n "$lock"; then
            echo "top_slot: slot $slot after ${waited} s: $*"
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
