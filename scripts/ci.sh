#!/usr/bin/env bash
# Every landing: function checks of the sign-off command on sf_slice_48 (lock,
# design, bench, coverage, mutants), the bench at 24 entries, the bench's scan
# step at both periods, the injection sweep, the order check against release
# 3.0's completion pick, the tests of two one-line faults, the flow through placement at 48 entries with its own
# checks, equivalence of the placed netlist, and the early sign-off on the
# placed DEF. The function checks run beside the rest, on a share of the cores.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

record() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($seconds s)"
    fi
}

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    "$@"
    record "$name" $? $((SECONDS - start))
}

mkdir -p build/ci

# function checks in the background
function_start=$SECONDS
signoff run signoff/sf_slice_48.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/function \
    > build/ci/function.log 2>&1 &
function_pid=$!

step "bench at 24 entries" signoff run signoff/sf_slice_24.toml --only design,bench -j 2 --out build/ci/bench_24
step "scan step" make -f checks.mk scan_step_periods CHECK_THREADS=2
step "injection sweep" make -f checks.mk inject_sweep CHECK_THREADS=2
step "completion order" make -f checks.mk completion_order_release CHECK_THREADS=2
step "one-line faults" make -k -f checks.mk mutant_inject_double_reset mutant_victim_wake CHECK_THREADS=2
step place make place THREADS=8
step floorplan make check_floorplan THREADS=4
step equivalence make -f checks.mk equiv CHECK_THREADS=8
step early signoff run signoff/sf_slice_48.toml --early build/flow/placed.def -j 4 --out build/ci/early

echo "=== function"
wait $function_pid
function_status=$?
cat build/ci/function.log
record function $function_status $((SECONDS - function_start))

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
