#!/usr/bin/env bash
# Every landing: function checks of the sign-off command on release 3.0's
# bench at 1.111 ns, the bench's scan step at both grades' periods and the
# injection sweep, the flow through placement at 1.111 ns with its own
# checks, equivalence of the placed netlist, and the early sign-off on the
# placed DEF.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

mkdir -p build/ci

step function signoff run signoff/sf_slice_48.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function
step "bench at 24 entries" signoff run signoff/sf_slice_24.toml --only design,bench -j 8 --out build/ci/bench_24
step "scan step" make -f checks.mk scan_step_periods
step "injection sweep" make -f checks.mk inject_sweep
step place make place
step floorplan make check_floorplan
step equivalence make -f checks.mk equiv
step early signoff run signoff/sf_slice_48.toml --early build/flow/placed.def -j 8 --out build/ci/early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
