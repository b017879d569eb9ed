#!/bin/sh
# Solver unit test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit/solver"
seed=${SEED:-1}
cases=${CASES:-300}
mkdir -p "$out"

echo "== solver: vectors (seed $seed)"
if ! python3 "$root/tb/unit/solver_vectors.py" "$out/vectors.hex" --seed "$seed" --cases "$cases"; then
    echo "FAIL solver: vectors"
    exit 1
fi

echo "== solver: build"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module solver_tb -Mdir "$out" -o solver_tb \
        "$root/tb/unit/solver_tb.sv" "$root/rtl/solver.v" "$root/tb/unit/clock_gate_model.v" \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL solver: build"
    exit 1
fi

echo "== solver: run"
"$out/solver_tb" +verilator+seed+"$seed" +vectors="$out/vectors.hex" | tee "$out/run.log"
status=0
if ! grep -q "^PASS solver" "$out/run.log" || grep -q "^FAIL" "$out/run.log"; then
    status=1
fi

# Run the first 40 cases again in four states, with the factor words unknown
# until the solver writes them, so that an unknown value reaching a control
# output, a weight or an entry of L fails.
echo "== solver: four-state run"
python3 "$root/tb/unit/solver_vectors.py" "$out/vectors4.hex" --seed "$seed" --cases 40 > /dev/null
if iverilog -g2012 -s solver_tb -o "$out/solver_tb4" "$root/tb/unit/solver_tb.sv" "$root/rtl/solver.v" \
        "$root/tb/unit/clock_gate_model.v" > "$out/build4.log" 2>&1; then
    vvp -n "$out/solver_tb4" +vectors="$out/vectors4.hex" +unknown_workspace | grep -v readmemh | tee "$out/run4.log"
    if ! grep -q "^PASS solver" "$out/run4.log" || grep -q "^FAIL" "$out/run4.log"; then
        status=1
    fi
else
    tail -20 "$out/build4.log"
    echo "FAIL solver: four-state build"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
