#!/bin/sh
# Unit tests of the writer, the detector and the register block
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit"
status=0

run_unit() {
    unit=$1
    shift
    out="$build/$unit"
    mkdir -p "$out"
    echo "== $unit: build"
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "${unit}_tb" -Mdir "$out" -o "${unit}_tb" \
            "$@" > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log"
        echo "FAIL $unit: build"
        status=1
        return
    fi
    echo "== $unit: run"
    "$out/${unit}_tb" +verilator+seed+${SEED:-1} +vectors="$out/vectors.hex" | tee "$out/run.log"
    if ! grep -q "^PASS $unit" "$out/run.log" || grep -q "^FAIL" "$out/run.log"; then
        status=1
    fi
}

units=${*:-writer detector registers}

for unit in $units; do
    case $unit in
        writer)
            run_unit writer "$root/tb/unit/writer_tb.sv" "$root/rtl/snapshot_writer.v" \
                "$root/tb/unit/clock_gate_model.v"
            ;;
        detector)
            mkdir -p "$build/detector"
            hypotheses=${HYPOTHESES:-20}
            python3 "$root/tb/unit/detector_vectors.py" --hypotheses "$hypotheses" \
                "$build/detector/vectors.hex" || status=1
            run_unit detector -GH="$hypotheses" "$root/tb/unit/detector_tb.sv" "$root/rtl/detector.v" \
                "$root/tb/unit/clock_gate_model.v"
            ;;
        registers)
            run_unit registers "$root/tb/unit/registers_tb.sv" "$root/rtl/register_block.v" \
                "$root/rtl/register_host.v" "$root/rtl/register_core.v" "$root/rtl/reset_sync.v" \
                "$root/rtl/sync_bit.v" "$root/tb/unit/clock_gate_model.v" \
                "$root/tb/unit/reset_mux_model.v" "$root/tb/crossing_checks.sv"
            if ! grep -q "^crossing checks: [1-9][0-9]* request, [1-9][0-9]* request hold and [1-9][0-9]* response" \
                    "$build/registers/run.log"; then
                echo "FAIL registers: the crossing checks did not run or opened no window"
                status=1
            fi
            ;;
        *)
            echo "unknown unit $unit"
            status=1
            ;;
    esac
done

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
