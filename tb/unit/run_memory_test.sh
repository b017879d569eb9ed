#!/bin/sh
# Unit test of the memory test: sequencer, comparators and six memories
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/memory_test"
rtl=${MEMORY_TEST_RTL:-$root/rtl}
status=0

# SRAM models from the IHP kit in PDK_ROOT, for the run on the kit's wrappers
if [ -z "${PDK_ROOT:-}" ]; then
    echo "memory test: PDK_ROOT is not set; set it to the folder that holds the ihp-sg13g2 kit" >&2
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

build_bench() {
    name=$1
    shift
    out="$build/$name"
    mkdir -p "$out"
    echo "== $name: build"
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
            --top-module memory_test_tb -Mdir "$out" -o memory_test_tb \
            "$@" "$root/tb/unit/memory_test_tb.sv" "$rtl/memory_test.v" "$rtl/memory_compare.v" \
            > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log"
        echo "FAIL memory_test: $name did not build"
        status=1
        return 1
    fi
}

run_bench() {
    name=$1
    mode=$2
    out="$build/$name"
    echo "== $name: run"
    "$out/memory_test_tb" +verilator+seed+${SEED:-1} +mode="$mode" > "$out/$mode.log" 2>&1
    code=$?
    cat "$out/$mode.log"
    return $code
}

# behavioural memories with faults
if build_bench models "$root/tb/unit/memory_model.sv" "$root/tb/unit/clock_gate_model.v"; then
    run_bench models models
    if ! grep -q "^PASS memory_test" "$build/models/models.log" || grep -q "^FAIL\|^ERROR\|%Error" "$build/models/models.log"; then
        status=1
    fi
fi

# the kit's wrappers and SRAM models, fault-free, and their assertion
if build_bench kit -DKIT "$rtl/ihp/sram_1024x64.v" "$rtl/ihp/sram_512x64.v" "$rtl/ihp/sram_256x64.v" \
        "$rtl/ihp/clock_gate.v" "$root/tb/models/sg13g2_slgcp_1.v" \
        "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; then
    run_bench kit kit
    if ! grep -q "^PASS memory_test" "$build/kit/kit.log" || grep -q "^FAIL\|^ERROR\|%Error" "$build/kit/kit.log"; then
        status=1
    fi
    echo "== kit: an enable at the select change must stop the run"
    run_bench kit probe > /dev/null
    if grep -q "Assertion failed in .*enable_around_select" "$build/kit/probe.log"; then
        echo "wrapper assertion fired: $(grep -m 1 "enable_around_select" "$build/kit/probe.log")"
    else
        echo "FAIL memory_test: the wrapper assertion did not fire"
        status=1
    fi
fi

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
