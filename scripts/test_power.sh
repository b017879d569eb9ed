#!/bin/bash
# Switching activity of the routed netlist for the power check

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
run=${1:-memory_test}
build=${POWER_BUILD:-$root/build/test_power}
netlist=${POWER_NETLIST:-$root/build/flow/9_final.v}
# The benches of this checkout, or the tb/ folder under POWER_BENCH_ROOT (the metal-only change's patched copy)
bench_root=${POWER_BENCH_ROOT:-$root}
threads=${POWER_THREADS:-3}

case $run in
    memory_test|workload) ;;
    *)
        echo "test power: run '$run' unknown, use memory_test or workload" >&2
        exit 1
        ;;
esac
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref" ]; then
    echo "test power: PDK_ROOT is not set or has no ihp-sg13g2/libs.ref" >&2
    exit 1
fi
if [ ! -s "$netlist" ]; then
    echo "TEST POWER FAIL: missing routed netlist $netlist (make gds)"
    exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$build/$run"
cd "$root" || exit 1

# Copy the netlist, so that a layout run that starts meanwhile cannot change it under the build
cp "$netlist" "$build/$run/beamformer.v"
echo "netlist $netlist, $(date -r "$netlist" '+%F %T'), md5 $(md5sum < "$netlist" | cut -c1-12)"

# Write the cell models from the Liberty file, as the trace comparison does
python3 scripts/liberty_models.py "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$build/sg13g2_cells.v" || exit 1
models="$build/sg13g2_cells.v
        $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Instance and net names of the netlist begin with an underscore, which the trace leaves out by default.
# The memory test bench dumps its window as VCD. The workload run is the sign-off bench with a SAIF
# dump bound into the block. Verilator stops with an internal error (V3Localize) when it traces that
# bench, whose clocks run in a forked task, so its gate optimization is turned off for it, which
# slows the run about seventy times.
if [ $run = memory_test ]; then
    top=test_power_tb
    bench="$bench_root/tb/test_power_tb.sv"
    trace="--trace-vcd"
    activity=$build/$run/activity.vcd
    arguments="+verilator+rand+reset+2 +activity=$activity"
else
    top=beamformer_tb
    bench="$bench_root/tb/beamformer_tb.sv $bench_root/tb/activity_dump.sv"
    trace="--trace-saif -fno-gate"
    activity=$build/$run/activity.saif
    arguments="+activity=$activity +test=workload +seed=1 +period_ns=9.708"
fi

# Build the bench
start=$(date +%s)
echo "building $run in $build/$run"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps $trace --trace-underscore \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-MODDUP -Wno-TIMESCALEMOD \
        -DFUNCTIONAL --x-initial unique --x-assign unique \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 \
        --top-module $top -o bench --Mdir "$build/$run/obj" \
        "$build/$run/beamformer.v" $models $bench > "$build/$run/build.log" 2>&1; then
    grep -m 5 "%Error" "$build/$run/build.log"
    echo "TEST POWER FAIL: build failed, see $build/$run/build.log"
    exit 1
fi
echo "  built in $(( $(date +%s) - start )) s"

# Run it
start=$(date +%s)
rm -f "$activity"
echo "running $run"
# shellcheck disable=SC2086
"$build/$run/obj/bench" +verilator+seed+1 $arguments > "$build/$run/run.log" 2>&1
code=$?
grep -v "^- \|^FIGURE" "$build/$run/run.log" | tail -n 8 | sed 's/^/  /'
echo "  ran in $(( $(date +%s) - start )) s, exit $code"
if [ $code -ne 0 ] || [ ! -s "$activity" ]; then
    echo "TEST POWER FAIL: simulation failed or wrote no activity, see $build/$run/run.log"
    exit 1
fi

# Cut the VCD at the end of the window. Verilator ignores $dumpoff, and the bench reads the test's
# registers after the window.
if [ $run = memory_test ]; then
    window=$(sed -n 's/^TEST POWER WINDOW \([0-9.]*\) \([0-9.]*\) ns.*/\1 \2/p' "$build/$run/run.log")
    if [ -z "$window" ]; then
        echo "TEST POWER FAIL: the bench reported no window"
        exit 1
    fi
    # shellcheck disable=SC2086
    set -- $window
    scale=$(sed -n 's/^\$timescale *1\([munpf]*s\).*/\1/p' "$activity" | head -n 1)
    units=$(echo "$scale" | awk '{print ($1 == "ps") ? 1000 : ($1 == "fs") ? 1000000 : ($1 == "ns") ? 1 : 0}')
    if [ "$units" = 0 ]; then
        echo "TEST POWER FAIL: VCD time unit '$scale' not read"
        exit 1
    fi
    end=$(echo "$2 * $units" | bc | cut -d. -f1)
    awk -v end="$end" '/^#/ { if (substr($0, 2) + 0 >= end) { print "#" end; exit } } { print }' "$activity" \
        > "$activity.window" && mv "$activity.window" "$activity"
    echo "  activity $activity cut at $2 ns, $(du -h "$activity" | cut -f1)"
else
    echo "  activity $activity, $(du -h "$activity" | cut -f1)"
    grep -q "^BENCH PASS" "$build/$run/run.log" || { echo "TEST POWER FAIL: the workload run did not pass"; exit 1; }
fi
