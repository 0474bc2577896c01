#!/usr/bin/env bash
# Heathfield test command
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
logs=build/test
mkdir -p "$logs"

# Run one step and count it
step() {
    local name=$1
    shift
    echo "test: $name: $*"
    local start=$SECONDS
    if "$@" 2>&1 | tee "$logs/$name.log"; then
        passed=$((passed + 1))
        echo "test: $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "test: $name: FAIL ($((SECONDS - start)) s)"
    fi
}

placed_def=build/flow/results/asap7/heathfield/base/3_place.def
grade_placed_def=build/flow/results/asap7/heathfield/grade_938/3_place.def

# Sign-off of the sources: lock, design description, bench, coverage and mutants
step function signoff run signoff/heathfield.toml --only lock,design,bench,coverage,mutants --out build/signoff/test-function

# Release 1.1: the patched sources, their sign-off of the sources, and their proof against release 1.0
step in-order-sources make in-order-sources
step in-order-function signoff run signoff/heathfield_in_order.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/test-in-order-function
step in-order-rtl-equivalence make in-order-rtl-equivalence
step in-order-bench-selftest make in-order-bench-selftest

# Release 2.1: the throttle sources, their sign-off of the sources with the in-order and throttle runs, their proof
# against release 1.1, the throttle runs and the bench's self-test
step throttle-sources make throttle-sources
step throttle-function signoff run signoff/heathfield_938_throttle.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/test-throttle-function
step throttle-rtl-equivalence make throttle-rtl-equivalence
step throttle-bench make throttle-bench
step throttle-bench-selftest make throttle-bench-selftest

# 938 MHz grade: synthesis of the release 1.1 sources at its clock, its flow through global placement, its early
# sign-off and its floorplan and scan targets
step grade-synthesis make grade-938-synth
step grade-placement make grade-938-place
step grade-early signoff run signoff/heathfield_938.toml --early "$grade_placed_def" --out build/signoff/test-grade-938-early
step grade-floorplan make grade-938-check-floorplan-placed

# Synthesis and equivalence with the RTL
step synthesis make synth
step equivalence make eq

# Flow through global placement, which stops on its own checks
step placement make place

# Equivalence of the placed netlist with the RTL
step placed-equivalence make eq-placed

# Early sign-off of the placed layout
step early signoff run signoff/heathfield.toml --early "$placed_def" --out build/signoff/test-early

# Floorplan and scan targets of the placed design
step floorplan make check-floorplan

# Repeat the end of each failed step's output, so that a short excerpt of
# the whole log still shows why it failed
for name in $failures; do
    echo "test: the last 60 lines of $name ($logs/$name.log):"
    tail -n 60 "$logs/$name.log"
done

echo "test: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
