#!/bin/sh
# Beam unit test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit/beam"
runs="${*:-single mixed positions overrun grants full reset reset_stall}"
mkdir -p "$out"

echo "beam: generating vectors"
if ! python3 "$root/tb/unit/beam_vectors.py" "$out" $runs; then
    echo "FAIL: vector generation"
    exit 1
fi

echo "beam: building"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module beam_tb -Mdir "$out/obj" -o beam_tb \
        "$root/tb/unit/clock_gate_model.v" \
        "$root"/rtl/beam_*.v \
        "$root/tb/unit/beam_tb.sv" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL: build"
    exit 1
fi

status=0
for run in $runs; do
    echo "beam: run $run"
    "$out/obj/beam_tb" +dir="$out/$run" > "$out/$run.log" 2>&1
    grep -v '^- ' "$out/$run.log" | tail -8
    if [ "$(grep -c '^PASS$' "$out/$run.log")" -ne 1 ]; then
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
