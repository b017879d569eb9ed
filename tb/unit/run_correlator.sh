#!/bin/sh
# Correlator unit test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/correlator"
seed=${SEED:-1}
status=0

for lanes in ${*:-4 5 6 7 8}; do
    out="$build/lanes$lanes"
    mkdir -p "$out"

    echo "== correlator LANES $lanes: vectors"
    if ! python3 "$root/tb/unit/correlator_vectors.py" --lanes "$lanes" --seed "$seed" \
            --out "$out" > "$out/vectors.log" 2>&1; then
        tail -20 "$out/vectors.log"
        echo "FAIL correlator LANES $lanes: vectors"
        status=1
        continue
    fi

    echo "== correlator LANES $lanes: build"
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            -GLANES="$lanes" --top-module correlator_tb -Mdir "$out/obj" -o correlator_tb \
            "$root"/rtl/correlator.v "$root"/rtl/correlator_*.v \
            "$root/tb/unit/clock_gate_model.v" "$root/tb/unit/correlator_tb.sv" \
            > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log"
        echo "FAIL correlator LANES $lanes: build"
        status=1
        continue
    fi

    echo "== correlator LANES $lanes: run"
    "$out/obj/correlator_tb" +vectors="$out" +verilator+seed+"$seed" | tee "$out/run.log"
    if ! grep -q "^PASS correlator" "$out/run.log" || grep -q "^FAIL" "$out/run.log"; then
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
