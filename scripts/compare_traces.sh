#!/bin/bash
# Port traces of the RTL, the routed IHP netlist and the sky130 netlist

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TRACE_BUILD:-$root/build/traces}
threads=${TRACE_THREADS:-4}
seed=${TRACE_SEED:-1}
init=${TRACE_INIT:-2}
per_channel=${TRACE_PER_CHANNEL:-560}
ihp_netlist=${IHP_NETLIST:-$root/build/flow/9_final.v}
sky130_netlist=${SKY130_NETLIST:-$root/build/synth_sky130/beamformer.v}
# The RTL of this checkout, or the rtl/ folder under TRACE_SOURCE (the metal-only change's patched copy)
source=${TRACE_SOURCE:-$root}

# Take both kits from PDK_ROOT
if [ -z "${PDK_ROOT:-}" ]; then
    echo "traces: PDK_ROOT is not set; set it to the folder that holds the ihp-sg13g2 and sky130A kits" >&2
    exit 1
fi
pdk=$PDK_ROOT
for kit in ihp-sg13g2 sky130A; do
    if [ ! -d "$pdk/$kit/libs.ref" ]; then
        echo "traces: PDK_ROOT=$pdk has no $kit/libs.ref" >&2
        exit 1
    fi
done

ihp_liberty=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sky130_liberty=$pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ihp_sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sky130_sram=$pdk/sky130A/libs.ref/sky130_sram_macros/verilog

seconds_since() {
    echo "$(date +%s.%N) - $1" | bc | xargs printf '%.0f'
}

cd "$root" || exit 1
mkdir -p "$build/models" "$build/rtl" "$build/ihp" "$build/sky130"

# Copy the netlists, so that a synthesis run that starts meanwhile cannot change them under the build
for kit in ihp sky130; do
    netlist=$ihp_netlist
    [ $kit = sky130 ] && netlist=$sky130_netlist
    if [ ! -s "$netlist" ]; then
        echo "missing netlist $netlist (make gds for IHP, make synth-sky130 for sky130)"
        exit 1
    fi
    cp "$netlist" "$build/$kit/beamformer.v"
    echo "$kit netlist $netlist, $(date -r "$netlist" '+%F %T'), md5 $(md5sum < "$netlist" | cut -c1-12)"
done

# Write both kits' cell models from their Liberty files. The kits' own flops fail in Verilator: IHP's
# never capture, and sky130's update at once, so a chain of two flops shifts through in one edge.
python3 scripts/liberty_models.py "$ihp_liberty" "$build/models/sg13g2_cells.v" || exit 1
python3 scripts/liberty_models.py "$sky130_liberty" "$build/models/sky130_cells.v" || exit 1

# Copy the sky130 SRAM models with their access messages off, which would otherwise fill stdout
for size in 2kbyte_1rw1r_32x512_8 1kbyte_1rw1r_32x256_8; do
    sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sky130_sram/sky130_sram_$size.v" \
        > "$build/models/sky130_sram_$size.v"
done

ihp_models="$build/models/sg13g2_cells.v
            $ihp_sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
            $ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
            $ihp_sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
            $ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sky130_models="$build/models/sky130_cells.v
               $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
               $build/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
rtl_files="$(ls "$source"/rtl/*.v "$source"/rtl/ihp/*.v)"

build_one() {
    local name=$1
    shift
    local start
    start=$(date +%s.%N)
    echo "building $name"
    if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-MODDUP -Wno-TIMESCALEMOD \
            -DFUNCTIONAL --x-initial unique --x-assign unique \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 \
            --top-module trace_tb -o trace --Mdir "$build/$name/obj" \
            "$@" tb/trace_tb.sv > "$build/$name/build.log" 2>&1; then
        grep -m 5 "%Error" "$build/$name/build.log"
        echo "BUILD FAILED, see $build/$name/build.log"
        exit 1
    fi
    echo "  built in $(seconds_since "$start") s"
}

# The beam case, or with a second argument the memory test case
run_one() {
    local name=$1
    local test=${2:-beams}
    local run=$name
    local start
    [ "$test" = beams ] || run=${name}_$test
    start=$(date +%s.%N)
    echo "running $name, $test case"
    "$build/$name/obj/trace" +verilator+seed+"$seed" +verilator+rand+reset+"$init" \
        +case="$root/tests/cases/small" +per_channel="$per_channel" +test="$test" \
        > "$build/$run.out" 2> "$build/$run.log"
    local code=$?
    grep -E '^[0-9]+ ' "$build/$run.out" > "$build/$run.trace"
    tail -n 1 "$build/$run.log" | sed 's/^/  /'
    echo "  ran in $(seconds_since "$start") s, exit $code, $(wc -l < "$build/$run.trace") trace lines"
    if [ $code -ne 0 ] || ! grep -q "done:" "$build/$run.log"; then
        echo "RUN FAILED, see $build/$run.log"
        exit 1
    fi
}

# Build and run the three simulations with the same seed and start state
# shellcheck disable=SC2086
build_one rtl $rtl_files $ihp_models
# shellcheck disable=SC2086
build_one ihp "$build/ihp/beamformer.v" $ihp_models
# shellcheck disable=SC2086
build_one sky130 "$build/sky130/beamformer.v" $sky130_models
run_one rtl
run_one ihp
run_one sky130
run_one rtl memory
run_one ihp memory
run_one sky130 memory

# Compare the netlists line by line
echo "fields: cycle snap_ready beam_valid beam_i beam_q beam_soft beam_tag beam_doppler beam_stamp"
echo "        beam_channel beam_first beam_last beam_error reg_ack reg_rdata scan_out"
simulated=$(sed -n 's/^\[clk \([0-9]*\)\] done:.*/\1/p' "$build/ihp.log")
if cmp -s "$build/ihp.trace" "$build/sky130.trace"; then
    echo "ihp and sky130: identical, $(wc -l < "$build/ihp.trace") lines up to cycle $(tail -n 1 "$build/ihp.trace" | cut -d' ' -f1)," \
         "$simulated cycles simulated"
    result=0
else
    echo "ihp and sky130: DIFFER, first differences:"
    diff "$build/ihp.trace" "$build/sky130.trace" | head -n 8 | sed 's/^/  /'
    result=1
fi

# Compare the RTL with each netlist. The beam port's data registers have no reset, so from a random
# start they may differ until the first sample is loaded; the flags and the register port may not.
first_sample=$(awk '$3 == 1 { print $1; exit }' "$build/rtl.trace")
for kit in ihp sky130; do
    if cmp -s "$build/rtl.trace" "$build/$kit.trace"; then
        echo "rtl and $kit: identical"
    elif cmp -s <(cut -d' ' -f1-3,11- "$build/rtl.trace") <(cut -d' ' -f1-3,11- "$build/$kit.trace") &&
         cmp -s <(awk -v first="$first_sample" '$1 >= first' "$build/rtl.trace") \
                <(awk -v first="$first_sample" '$1 >= first' "$build/$kit.trace"); then
        echo "rtl and $kit: identical from the first beam sample in cycle $first_sample on; before it" \
             "only the beam data fields differ ($(diff "$build/rtl.trace" "$build/$kit.trace" | grep -c '^<') lines)"
    else
        echo "rtl and $kit: DIFFER, first differences:"
        diff "$build/rtl.trace" "$build/$kit.trace" | head -n 8 | sed 's/^/  /'
    fi
done

# The memory test case has no beam sample, so the RTL's beam data fields keep other start values throughout
echo "memory test case"
if cmp -s "$build/ihp_memory.trace" "$build/sky130_memory.trace"; then
    echo "ihp and sky130: identical, $(wc -l < "$build/ihp_memory.trace") lines up to cycle" \
         "$(tail -n 1 "$build/ihp_memory.trace" | cut -d' ' -f1)"
else
    echo "ihp and sky130: DIFFER, first differences:"
    diff "$build/ihp_memory.trace" "$build/sky130_memory.trace" | head -n 8 | sed 's/^/  /'
    result=1
fi
if [ "$(grep -c "^\[clk [0-9]*\] memory test 0x.* done" "$build/ihp_memory.log")" -ne 2 ]; then
    echo "the memory test case did not finish both tests"
    result=1
fi
for kit in ihp sky130; do
    if cmp -s <(cut -d' ' -f1-3,11- "$build/rtl_memory.trace") <(cut -d' ' -f1-3,11- "$build/${kit}_memory.trace"); then
        echo "rtl and $kit: identical but for the beam data fields"
    else
        echo "rtl and $kit: DIFFER, first differences:"
        diff <(cut -d' ' -f1-3,11- "$build/rtl_memory.trace") <(cut -d' ' -f1-3,11- "$build/${kit}_memory.trace") \
            | head -n 8 | sed 's/^/  /'
    fi
done

if [ $result -eq 0 ]; then
    echo "TRACES MATCH: IHP and sky130 netlists"
else
    echo "TRACES DIFFER: IHP and sky130 netlists"
fi
exit $result
