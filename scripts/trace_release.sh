#!/bin/bash
# Beam port trace of the current RTL against release 1.3

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TRACE_BUILD:-$root/build/trace_release}
release=${TRACE_RELEASE:-63ae0e8}
# The current RTL, or the rtl/ folder under TRACE_SOURCE (the metal-only change's patched copy)
source=${TRACE_SOURCE:-$root}
threads=${TRACE_THREADS:-2}
seed=${TRACE_SEED:-1}
init=${TRACE_INIT:-2}
# Every snapshot of each case, which the testbench cuts to the case's own count
cases=${TRACE_CASES:-small workload}
per_channel=${TRACE_PER_CHANNEL:-8192}

# Compare both traces of each case
compare() {
    local status=0
    local name
    for name in $cases; do
        echo "case $name"
        python3 "$root/scripts/compare_beams.py" "$build/release_$name.trace" "$build/current_$name.trace" \
            | sed 's/^/  /'
        [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
    done
    if [ $status -eq 0 ]; then
        echo "TRACE RELEASE PASS: cases $cases"
    else
        echo "TRACE RELEASE FAIL: cases $cases"
    fi
    return $status
}

# Compare the traces already made, when asked to
if [ "${1:-}" = "--compare" ]; then
    compare
    exit
fi

# Take the SRAM models from PDK_ROOT
if [ -z "${PDK_ROOT:-}" ]; then
    echo "trace release: PDK_ROOT is not set; set it to the folder that holds the ihp-sg13g2 kit" >&2
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ ! -d "$sram" ]; then
    echo "trace release: PDK_ROOT=$PDK_ROOT has no ihp-sg13g2/libs.ref/sg13g2_sram/verilog" >&2
    exit 1
fi
models="$root/tb/models/sg13g2_slgcp_1.v
        $root/tb/models/sg13g2_mux2_1.v
        $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

seconds_since() {
    echo "$(date +%s.%N) - $1" | bc | xargs printf '%.0f'
}

cd "$root" || exit 1
rm -f "$build"/*.trace
mkdir -p "$build/release" "$build/current"

# Unpack the release RTL. It needs the repository's history, so a copy without it fails here.
rm -rf "$build/release/rtl"
if ! git rev-parse --verify --quiet "$release^{commit}" > /dev/null; then
    echo "trace release: commit $release is not in this repository's history"
    echo "TRACE RELEASE FAIL: no release RTL"
    exit 1
fi
git archive "$release" rtl | tar -x -C "$build/release" || {
    echo "TRACE RELEASE FAIL: the RTL of $release could not be unpacked"
    exit 1
}
echo "release RTL of $release ($(git log -1 --format=%cd --date=short "$release")) in $build/release/rtl"

build_one() {
    local name=$1
    local rtl=$2
    local start
    start=$(date +%s.%N)
    echo "building $name"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
            -DFUNCTIONAL --x-initial unique --x-assign unique \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
            --top-module trace_tb -o trace --Mdir "$build/$name/obj" \
            "$rtl"/*.v "$rtl"/ihp/*.v $models tb/trace_tb.sv > "$build/$name/build.log" 2>&1; then
        grep -m 5 "%Error" "$build/$name/build.log"
        echo "TRACE RELEASE FAIL: $name did not build, see $build/$name/build.log"
        exit 1
    fi
    echo "  built in $(seconds_since "$start") s"
}

run_one() {
    local name=$1
    local case_name=$2
    local run=${name}_$case_name
    local start
    start=$(date +%s.%N)
    echo "running $name on $case_name"
    "$build/$name/obj/trace" +verilator+seed+"$seed" +verilator+rand+reset+"$init" \
        +case="$root/tests/cases/$case_name" +per_channel="$per_channel" \
        > "$build/$run.out" 2> "$build/$run.log"
    local code=$?
    tail -n 1 "$build/$run.log" | sed 's/^/  /'
    if [ $code -ne 0 ] || ! grep -q "done:" "$build/$run.log"; then
        echo "TRACE RELEASE FAIL: the $name run on $case_name did not finish, see $build/$run.log"
        exit 1
    fi
    grep -E '^[0-9]+ ' "$build/$run.out" > "$build/$run.trace"
    echo "  ran in $(seconds_since "$start") s, $(wc -l < "$build/$run.trace") trace lines"
}

# Build both, and run them with the same seed and start state
build_one release "$build/release/rtl"
build_one current "$source/rtl"
for case_name in $cases; do
    run_one release "$case_name"
    run_one current "$case_name"
done

compare
