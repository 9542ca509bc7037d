#!/usr/bin/env bash
# Every landing: function checks of the sign-off command, the testbench of
# each change order on its patched sources, the flow through placement with
# its own checks, equivalence of the placed netlist, and the early sign-off on
# the placed DEF.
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

# a change order: its patches applied to a copy of these sources, and the
# patched testbench at RTL with the order's own configuration
order_bench() {
    make eco_patched ECO="$1" && signoff run "signoff/sf_slice_$1.toml" --only design,bench -j 4 --out "build/ci/$1"
}

mkdir -p build/ci

step function signoff run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function
step "order uncorrected_mask" order_bench uncorrected_mask
step "order inject_handshake" order_bench inject_handshake
step place make place
step floorplan make check_floorplan
step equivalence make -f checks.mk equiv
step early signoff run signoff/sf_slice.toml --early build/flow/placed.def -j 8 --out build/ci/early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
