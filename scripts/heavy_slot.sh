#!/usr/bin/env bash
# usage: scripts/heavy_slot.sh LOCK_DIR COMMAND [ARGUMENTS...]
# runs the command once one of the heavy slots is free. a detailed route of
# the flat block takes 15 to 18 GB and a sign-off run about as much at its
# peak, so with the default of two slots no more than two of them share the
# 47 GB machine, however many levels make builds side by side
set -u
lock_dir="$1"
shift
slots="${ERAT_HEAVY_SLOTS:-2}"
mkdir -p "$lock_dir"
waited=0
while true; do
    for slot in $(seq 1 "$slots"); do
        # exit status 200 means the slot is taken, anything else is the command's
        flock -n -E 200 "$lock_dir/heavy_$slot.lock" "$@"
        status=$?
        if [ "$status" -ne 200 ]; then
            exit "$status"
        fi
    done
    if [ "$waited" -eq 0 ]; then
        echo "heavy_slot: all $slots slots taken, waiting: $*" >&2
    fi
    waited=1
    sleep 15
done
