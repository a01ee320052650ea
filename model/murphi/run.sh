#!/bin/bash
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
out=build/model
threads=4
mkdir -p "$out"

# BUILD ONE CONFIGURATION
# Rumur has no preprocessor, so a configuration is the model with some of its
# constant lines rewritten (NAME=VALUE), written under build/model.
build() {
    local name=$1 model=$2
    shift 2
    cp "$source_dir/$model.m" "$out/$name.m"
    local setting
    for setting in "$@"; do
        local constant=${setting%%=*} value=${setting#*=}
        grep -q "^  $constant *: " "$out/$name.m" || { echo "$name: no constant $constant" >&2; exit 1; }
        sed -i "s/^\(  $constant *: \)[^;]*;/\1$value;/" "$out/$name.m"
    done
    rumur --quiet --threads "$threads" --pack-state off --output "$out/$name.c" "$out/$name.m"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# RUN ONE CONFIGURATION
# Prints the verdict and returns 0 only for a run that reports no error.
check() {
    local name=$1
    local status=0
    local start=$SECONDS
    "./$out/$name" > "$out/$name.log" 2>&1 || status=$?
    local states
    states=$(grep -E '^[[:space:]]+[0-9]+ states,' "$out/$name.log" | tail -1 | awk '{print $1}')
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "$name: no error, $states states, $((SECONDS - start)) s"
        return 0
    fi
    local reason
    reason=$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness .* violated|Error' "$out/$name.log" | sed 's/^[[:space:]]*//' || true)
    echo "$name: ERROR ${reason:-exit $status}, $states states, $((SECONDS - start)) s"
    return 1
}

# CONFIGURATIONS
# messages: one domain with duplicates, late resends and far numbers.
# merge: two domains sharing the tile queues, with smaller windows.
merge_sizes=(DOMAINS=2 WINDOW=2 SEQS=8 RESENDS=false)

mode=${1:-}
case "$mode" in
"")
    build ord_messages ord_messages
    build ord_messages_merge ord_messages "${merge_sizes[@]}"
    build ord_tile_pipe ord_tile_pipe

    failed=0
    for name in ord_messages ord_messages_merge ord_tile_pipe; do
        check "$name" || failed=1
    done
    exit "$failed"
    ;;

--bad)
    # Each fault flips one rule and must produce an error.
    build ord_messages_bad1 ord_messages FAULT=1
    build ord_messages_bad2 ord_messages FAULT=2
    build ord_messages_bad3 ord_messages FAULT=3
    build ord_messages_bad4 ord_messages FAULT=4
    build ord_messages_bad5 ord_messages "${merge_sizes[@]}" FAULT=5
    build ord_messages_bad6 ord_messages "${merge_sizes[@]}" FAULT=6
    for fault in 1 2 3 4 5; do
        build "ord_tile_pipe_bad$fault" ord_tile_pipe "FAULT=$fault"
    done

    missed=0
    for name in ord_messages_bad{1..6} ord_tile_pipe_bad{1..5}; do
        if check "$name"; then
            echo "$name: fault not found" >&2
            missed=1
        fi
    done
    exit "$missed"
    ;;

*)
    echo "usage: $0 [--bad]" >&2
    exit 2
    ;;
esac
