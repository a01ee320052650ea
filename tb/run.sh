#!/bin/sh
# Builds the testbench with Verilator and runs every listed run from the project's root.
set -u
cd "$(dirname "$0")/.."

build=build/bench
runs="
+test=workload +seed=1
+test=idle +seed=2
+test=two_tiles +seed=3
+test=reset_core +seed=4
+test=reset_ring +seed=5
+test=reset_both +seed=6
+test=window +seed=7
+test=backpressure +seed=8
+test=reverse +seed=9
+test=parity +seed=10
+test=completions +seed=11
+test=ring +seed=12
"

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module paonia_ord_tb -Itb -Mdir "$build" \
    tb/kit/ICGx1_ASAP7_75t_R.v rtl/*.v model/ord_ref_model.sv tb/paonia_ord_tb.sv \
    > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

status=0
rm -f "$build/failed"
echo "$runs" | while read -r args; do
    [ -n "$args" ] || continue
    name=$(echo "$args" | sed 's/+//g; s/ /,/g')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/Vpaonia_ord_tb" $args +period_ns=0.909 > "$build/$name.log" 2>&1
    end=$(date +%s.%N)
    # The port digest and Verilator's own summary follow the bench's last line.
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^PORT DIGEST ' "$build/$name.log" | tail -n 1)
    printf "%-32s %6.2f s  %s\n" "$name" "$(awk "BEGIN { print $end - $start }")" "$last"
    [ "$last" = "BENCH PASS" ] || echo fail >> "$build/failed"
done
if [ -f "$build/failed" ]; then
    rm -f "$build/failed"
    status=1
fi
exit $status
