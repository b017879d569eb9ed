#!/bin/sh
# Build and run the covariance unit testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/covariance
mkdir -p "$build"
cd "$build"

echo "generating vectors"
python3 "$root/tb/unit/covariance_vectors.py" "$build/cases"

echo "building with Verilator"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module covariance_tb --Mdir "$build/obj" -o covariance_tb \
    "$root/tb/unit/clock_gate_model.v" \
    "$root/rtl/covariance_cmul.v" \
    "$root/rtl/covariance_accumulator.v" \
    "$root/rtl/covariance.v" \
    "$root/tb/unit/covariance_tb.sv" > build.log 2>&1 || {
    cat build.log
    echo "FAIL covariance: build"
    exit 1
}

# grant patterns: none, the correlator's stream of ring reads, random,
# heavy with long bursts on the reference and covariance macros, and a core
# reset in mid-entry
patterns="clean:+seed=1
corr:+corr=1+seed=2
random:+ring_loss=15+ref_loss=10+ram_loss=20+seed=3
heavy:+ring_loss=50+ref_loss=50+ram_loss=60+ram_burst=120+ref_burst=100+seed=4
reset:+ring_loss=15+ram_loss=20+reset_at=2600+seed=5"

for case in full small medium packet ties; do
    echo "$patterns" | while IFS=: read -r name args; do
        plusargs=$(echo "$args" | sed 's/+/ +/g')
        # shellcheck disable=SC2086
        "$build/obj/covariance_tb" +case="$build/cases/$case" $plusargs > "run_${case}_$name.log" 2>&1 || true
        verdict=$(grep -E "^(PASS|FAIL)" "run_${case}_$name.log" || echo "FAIL $case: no verdict")
        cycles=$(grep "^CYCLES" "run_${case}_$name.log" | sed 's/.*min/min/')
        echo "$case $name: $verdict ($cycles)"
    done
done | tee results.log

# four-state run with Icarus Verilog, for unknown control outputs
echo "building the four-state run with Icarus Verilog"
if iverilog -g2012 -o "$build/four_state.vvp" \
    "$root/tb/unit/clock_gate_model.v" \
    "$root/rtl/covariance_cmul.v" \
    "$root/rtl/covariance_accumulator.v" \
    "$root/rtl/covariance.v" \
    "$root/tb/unit/covariance_tb.sv" > four_state_build.log 2>&1; then
    vvp -n "$build/four_state.vvp" +case="$build/cases/packet" +ring_loss=15 +ram_loss=20 \
        +reset_at=2600 +seed=6 > run_four_state.log 2>&1 || true
    verdict=$(grep -E "^(PASS|FAIL)" run_four_state.log || echo "FAIL four-state: no verdict")
    echo "four-state packet reset: $verdict" | tee -a results.log
else
    cat four_state_build.log
    echo "FAIL four-state: build" | tee -a results.log
fi

if grep -q "FAIL" results.log; then
    echo "FAIL covariance"
    exit 1
fi
echo "PASS covariance"
