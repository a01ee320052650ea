#!/bin/bash
# Usage: eco/digests.sh RELEASED PATCHED CHANGES
# RELEASED and PATCHED hold a line "run digest" for each run, CHANGES a line "run reason" for each
# run whose digest the ECO may change.
set -u
released=$1
patched=$2
changes=$3

status=0
while read -r run digest; do
    after=$(awk -v run="$run" '$1 == run { print $2 }' "$patched")
    reason=$(awk -v run="$run" '$1 == run { $1 = ""; sub(/^ +/, ""); print }' "$changes")
    if [ -z "$after" ]; then
        printf "%-32s %s  missing from the patched bench\n" "$run" "$digest"
        status=1
    elif [ "$after" = "$digest" ]; then
        printf "%-32s %s  same\n" "$run" "$digest"
        if [ -n "$reason" ]; then
            echo "    listed as changed in $changes, but the digest is the same: remove the line"
            status=1
        fi
    elif [ -n "$reason" ]; then
        printf "%-32s %s  %s  changed as listed\n" "$run" "$digest" "$after"
        echo "    $reason"
    else
        printf "%-32s %s  %s  CHANGED, and not listed in %s\n" "$run" "$digest" "$after" "$changes"
        status=1
    fi
done < "$released"
exit $status
