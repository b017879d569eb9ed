#!/bin/bash
# Project test run

set -u
cd "$(dirname "$0")/.."
mkdir -p build/tests
log_dir=build/tests
passed=0
failed=0
failures=()

# run one step and count its verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -15 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# start the layout flow beside the function checks
echo "== layout flow through global placement, in the background"
make ci-flow > "$log_dir/layout.log" 2>&1 &
layout_pid=$!

step model python3 model/test_model.py
step unit-solver tb/unit/run_solver.sh
step unit-correlator tb/unit/run_correlator.sh
step unit-covariance tb/unit/run_covariance.sh
step unit-beam tb/unit/run_beam.sh
step unit-control tb/unit/run_control.sh
step unit-memory-test tb/unit/run_memory_test.sh
step reset-x make reset-x
step survivor6-proof scripts/prove_survivor6.sh
step survivor101-proof scripts/prove_survivor101.sh
step bench tb/run_bench.sh
step function make signoff-function
step eco-function make eco-function
step eco-unit make eco-unit

echo "== waiting for the layout flow"
if wait "$layout_pid"; then
    passed=$((passed + 1))
    echo "PASS  layout"
else
    failed=$((failed + 1))
    failures+=("layout")
    echo "FAIL  layout, last lines of $log_dir/layout.log:"
    tail -20 "$log_dir/layout.log" | sed 's/^/    /'
fi

step floorplan-check make ci-check-floorplan
step early make ci-early
step equivalence make equivalence

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
