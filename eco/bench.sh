#!/bin/bash
# Usage: eco/bench.sh SOURCES BUILD RUNS
# Builds the testbench of SOURCES/rtl, model and tb into BUILD, as tb/run.sh does, and runs every
# line of RUNS, four at a time. BENCH_DEFINES passes defines to the build, such as
# +define+ORD_WINDOW_SLOTS=32. Exit 1 is a failed run, 2 a bench that did not build.
set -u
sources=$1
build=$2
runs=$3
verilator=${VERILATOR:-verilator}
jobs=${BENCH_JOBS:-4}
defines=${BENCH_DEFINES:-}
program=$build/obj/Vpaonia_ord_tb

# BUILD
# At -O0, because the default optimization spent six minutes on the bench's largest C++ file, far
# more than the runs lose.
mkdir -p "$build/runs"
if [ ! -x "$program" ] || [ -n "$(find "$sources/rtl" "$sources/model" "$sources/tb" "$0" -newer "$program" -type f)" ]; then
    $verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module paonia_ord_tb -I"$sources/tb" -Mdir "$build/obj" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $defines \
        "$sources/tb/kit/ICGx1_ASAP7_75t_R.v" "$sources"/rtl/*.v "$sources/model/ord_ref_model.sv" \
        "$sources/tb/paonia_ord_tb.sv" > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 2; }
fi

# RUNS
run_name() {
    echo "$1" | sed 's/+//g; s/ /,/g'
}

run_one() {
    local name start end last digest
    name=$(run_name "$1")
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$program" $1 +period_ns=0.909 > "$build/runs/$name.log" 2>&1
    end=$(date +%s.%N)
    # The port digest and Verilator's own summary follow the bench's last line.
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^PORT DIGEST ' "$build/runs/$name.log" | tail -n 1)
    digest=$(sed -n 's/^PORT DIGEST //p' "$build/runs/$name.log")
    printf "%-46s %6.2f s  %-16s  %s\n" "$name" "$(awk "BEGIN { print $end - $start }")" "${digest:-none}" "$last" \
        > "$build/runs/$name.line"
}

rm -f "$build"/runs/*
grep -v -e '^#' -e '^ *$' "$runs" > "$build/runs.list"
running=0
while read -r args; do
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    run_one "$args" &
    running=$((running + 1))
done < "$build/runs.list"
wait

# RESULTS
status=0
: > "$build/digests"
while read -r args; do
    name=$(run_name "$args")
    cat "$build/runs/$name.line"
    awk '{ print $1, $4 }' "$build/runs/$name.line" >> "$build/digests"
    grep -q ' BENCH PASS$' "$build/runs/$name.line" || status=1
done < "$build/runs.list"
exit $status
