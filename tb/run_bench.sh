#!/bin/bash
# Testbench runner

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=9.708

# SRAM models from the IHP kit in PDK_ROOT
if [ -z "${PDK_ROOT:-}" ]; then
    echo "bench: PDK_ROOT is not set; set it to the folder that holds the ihp-sg13g2 kit" >&2
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ ! -d "$sram" ]; then
    echo "bench: PDK_ROOT=$PDK_ROOT has no ihp-sg13g2/libs.ref/sg13g2_sram/verilog" >&2
    exit 1
fi

# one line a run, as in the sign-off configuration
runs=(
    "+test=workload +seed=1"
    "+test=nominal +stamps=544 +seed=2"
    "+test=simultaneous +case=burst +seed=3"
    "+test=stalls +seed=4"
    "+test=overrun +seed=5"
    "+test=registers +stamps=544 +seed=6"
    "+test=core_reset +stamps=544 +seed=7"
    "+test=reg_reset +stamps=544 +seed=8"
    "+test=burst +seed=9"
    "+test=reset_min +seed=10 +verilator+rand+reset+2"
    "+test=reset_min +seed=23 +verilator+rand+reset+2"
    "+test=late_channel +case=saturate +seed=11"
)

# the RTL, or other design files such as a netlist
design=${BENCH_DESIGN:-"$root/rtl/*.v $root/rtl/ihp/*.v"}

# The crossing checks bind into register_block, which a flat netlist does not
# have. They are required in every run of a design that has one.
checks="$root/tb/crossing_checks.sv"
need_checks=0
# shellcheck disable=SC2086
if cat $design | grep -q "^module register_block"; then
    need_checks=1
fi
echo "crossing checks: $([ $need_checks -eq 1 ] && echo required || echo "not bound, the design has no register_block")"

# The latency checks bind into beam_unit in the same way
latency_checks="$root/tb/latency_checks.sv"
need_latency=0
# shellcheck disable=SC2086
if cat $design | grep -q "^module beam_unit"; then
    need_latency=1
fi
echo "latency checks: $([ $need_latency -eq 1 ] && echo required || echo "not bound, the design has no beam_unit")"

# The schedule checks bind into the top level and read the wires between its
# units, so they need a design that keeps its hierarchy.
schedule_checks=""
# shellcheck disable=SC2086
if cat $design | grep -q "^module covariance"; then
    schedule_checks="$root/tb/schedule_checks.sv"
fi
echo "schedule checks: $([ -n "$schedule_checks" ] && echo required || echo "not bound, the design has no covariance unit")"
# The 512x64 model is the kit's core with the memory defect that the overrun run arms, as in
# the sign-off configuration
models="$root/tb/models/sg13g2_slgcp_1.v
        $root/tb/models/sg13g2_mux2_1.v
        $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        $root/tb/models/sram_512x64_defect.sv
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# build
mkdir -p "$build/logs"
echo "building the testbench in $build"
start=$(date +%s.%N)
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module beamformer_tb -o bench --Mdir "$build/obj" \
        $design $models "$root/tb/beamformer_tb.sv" "$checks" "$latency_checks" $schedule_checks > "$build/logs/build.log" 2>&1; then
    grep -m 5 "%Error" "$build/logs/build.log"
    echo "BUILD FAILED, see $build/logs/build.log"
    exit 1
fi
printf 'built in %.0f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# runs from the project root, all of them or those of the tests named
cd "$root" || exit 1
failed=0
total=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | sed -e 's/+verilator[^ ]*//g' -e 's/^+//' -e 's/ *$//' -e 's/ +/,/g')
    test=$(echo "$args" | sed -e 's/.*+test=\([^ ]*\).*/\1/')
    if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
        continue
    fi
    log="$build/logs/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/bench" +verilator+seed+1 $args +period_ns=$period_ns > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | grep -v -e '^FIGURE ' -e '^$' -e '^crossing checks: ' -e '^latency checks: ' -e '^schedule: ' | tail -n 1)
    windows=$(sed -n 's/^crossing checks: \([0-9]*\) request, \([0-9]*\) request hold and \([0-9]*\) response.*/\1 \2 \3/p' "$log")
    crossing_ok=1
    if [ $need_checks -eq 1 ] && ! echo "$windows" | grep -q '^[1-9][0-9]* [1-9][0-9]* [1-9][0-9]*$'; then
        echo "    crossing checks missing or never opened a window: '$windows'"
        crossing_ok=0
    fi
    latency=$(sed -n 's/^latency checks: \([0-9]*\) ring reads checked, \([0-9]*\) exempt.*/\1 \2/p' "$log")
    latency_ok=1
    if [ $need_latency -eq 1 ] && [ -z "$latency" ]; then
        echo "    latency checks missing"
        latency_ok=0
    fi
    schedule_ok=1
    if ! "$root/tb/check_schedule.sh" "$log" "$args" "$schedule_checks"; then
        schedule_ok=0
    fi
    schedule=$(sed -n 's/^schedule: covariance and solve at most \([0-9]*\) cycles per candidate over \([0-9]*\) .*/\1 cycles over \2/p' "$log")
    if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ $crossing_ok -eq 1 ] && [ $latency_ok -eq 1 ] && [ $schedule_ok -eq 1 ] \
            && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    figures="$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')"
    peaks=$(sed -n 's/.*peak pairs compared: \([0-9]*\).*/peak_pairs \1/p' "$log")
    printf '%-40s %s %6.1f s  %s%s  crossing windows %s  latency reads %s  schedule %s\n' "$name" "$result" "$seconds" "$figures" "$peaks" \
        "${windows:-none}" "${latency:-none}" "${schedule:-none}"
    if [ $result = FAIL ]; then
        grep -m 3 -e "^ERROR" -e "BENCH FAIL" -e "%Error" -e "latency: ring read" "$log" | cut -c 1-300 | sed 's/^/    /'
    fi
done
printf 'total run time %.1f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
