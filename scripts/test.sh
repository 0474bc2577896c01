#!/usr/bin/env bash
# Heathfield test command
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/test
mkdir -p "$logs"
results=$logs/results.txt
: > "$results"

# Run one step into its own log and record its result and time
step() {
    local name=$1
    shift
    echo "test: $name: $*"
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "$name PASS $((SECONDS - start))" >> "$results"
        echo "test: $name: PASS ($((SECONDS - start)) s)"
    else
        echo "$name FAIL $((SECONDS - start))" >> "$results"
        echo "test: $name: FAIL ($((SECONDS - start)) s)"
    fi
}

placed_def=build/flow/results/asap7/heathfield/base/3_place.def
grade_placed_def=build/flow/results/asap7/heathfield/grade_938/3_place.def
compact_placed_def=build/flow/results/asap7/heathfield/compact/3_place.def
respin_placed_def=build/flow/results/asap7/heathfield/in_order_respin/3_place.def
compact_respin_placed_def=build/flow/results/asap7/heathfield/compact_respin/3_place.def

# Sign-off of the release 1.0 sources: lock, design description, bench, coverage and mutants
release_1_0_function() {
    step function signoff run signoff/heathfield.toml --only lock,design,bench,coverage,mutants --out build/signoff/test-function
}

# Release 1.1: sign-off of the patched sources and their proof against release 1.0
release_1_1() {
    step in-order-function signoff run signoff/heathfield_in_order.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/test-in-order-function
    step in-order-rtl-equivalence make in-order-rtl-equivalence
    step in-order-bench-selftest make in-order-bench-selftest
    step drcfix-masks-selftest make drcfix-masks-selftest
}

# Release 2.1: sign-off of the throttle sources with the in-order and throttle runs, their proof against release 1.1,
# the throttle runs and the bench's self-test
release_2_1() {
    step throttle-function signoff run signoff/heathfield_938_throttle.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/test-throttle-function
    step throttle-rtl-equivalence make throttle-rtl-equivalence
    step throttle-bench make throttle-bench
    step throttle-bench-selftest make throttle-bench-selftest
}

# 938 MHz grade: synthesis of the release 1.1 sources at its clock, its flow through global placement, its early
# sign-off and its floorplan and scan targets
release_2_0() {
    step grade-synthesis make grade-938-synth
    step grade-placement make grade-938-place
    step grade-early signoff run signoff/heathfield_938.toml --early "$grade_placed_def" --out build/signoff/test-grade-938-early
    step grade-floorplan make grade-938-check-floorplan-placed
}

# Release 1.0: synthesis and equivalence with the RTL, the flow through global placement, the pin-edge DRC stand-in's
# self-test with the die's grid given, the placed netlist's equivalence, the early sign-off and the floorplan and scan
# targets
release_1_0_layout() {
    step synthesis make synth
    step equivalence make eq
    step placement make place
    step drc-pin-edge-placed-selftest make drc-pin-edge-placed-selftest
    step placed-equivalence make eq-placed
    step early signoff run signoff/heathfield.toml --early "$placed_def" --out build/signoff/test-early
    step floorplan make check-floorplan
}

# Release 3.0: synthesis of the release 2.1 sources at 1176 ps and its equivalence, the flow through global
# placement, the placed netlist's equivalence, the pin-edge rule's self-test and its grid-stage check, the
# derivative's floorplan check and its early sign-off
release_3_0() {
    step compact-synthesis make compact-synth
    step compact-equivalence make compact-eq
    step compact-placement make compact-place
    step compact-placed-equivalence make compact-eq-placed
    step pin-edge-stacks-selftest make pin-edge-stacks-selftest
    step drcfix-grid make drcfix-grid
    step compact-floorplan make compact-check-floorplan-placed
    step compact-early signoff run signoff/heathfield_compact.toml --early "$compact_placed_def" \
        --out build/signoff/test-compact-early
}

# Release 1.3: synthesis of the release 1.1 sources and its equivalence, the flow through global placement, the
# placed netlist's equivalence, the macro row check on its grid stage, its floorplan check and its early sign-off
release_1_3() {
    step respin-synthesis make respin-synth
    step respin-equivalence make respin-eq
    step respin-placement make respin-place
    step respin-placed-equivalence make respin-eq-placed
    step respin-macro-rows-grid make respin-macro-rows-grid
    step respin-floorplan make respin-check-floorplan-placed
    step respin-early signoff run signoff/heathfield_in_order_respin.toml --early "$respin_placed_def" \
        --out build/signoff/test-respin-early
}

# Release 3.2: synthesis of its sources and its equivalence, the flow through global placement, the placed netlist's
# equivalence, the macro row check on its grid stage, its floorplan check (grid layers M9) and its early sign-off
release_3_2() {
    step compact-respin-synthesis make compact-respin-synth
    step compact-respin-equivalence make compact-respin-eq
    step compact-respin-placement make compact-respin-place
    step compact-respin-placed-equivalence make compact-respin-eq-placed
    step compact-respin-macro-rows-grid make compact-respin-macro-rows-grid
    step compact-respin-floorplan make compact-respin-check-floorplan-placed
    step compact-respin-early signoff run signoff/heathfield_compact_respin.toml --early "$compact_respin_placed_def" \
        --out build/signoff/test-compact-respin-early
}

# Release 3.2's function: sign-off of the fairness sources with the in-order, throttle and starvation runs, the
# select order and memory limit proofs on the fairness select with their self-tests, and the starvation runs at both
# collector counts with their self-test on the release 2.1 select
release_3_2_function() {
    step fairness-function signoff run signoff/heathfield_compact_respin.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/test-fairness-function
    step fairness-select-order-proof make fairness-select-order-proof
    step fairness-select-order-proof-selftest make fairness-select-order-proof-selftest
    step fairness-memory-limit-proof make fairness-memory-limit-proof
    step fairness-memory-limit-proof-selftest make fairness-memory-limit-proof-selftest
    step fairness-bench make fairness-bench
    step fairness-bench-before make fairness-bench-before
    step fairness-bench-selftest make fairness-bench-selftest
}

# Patch the sources first, since several groups read them, then run the groups side by side
start=$SECONDS
step in-order-sources make in-order-sources
step throttle-sources make throttle-sources
step fairness-sources make fairness-sources
release_1_0_function &
release_1_1 &
release_2_1 &
release_2_0 &
release_1_0_layout &
release_3_0 &
release_1_3 &
release_3_2 &
release_3_2_function &
wait

# The macro row check's self-test reads the grid stages of releases 1.0 and 3.0
step macro-rows-selftest make respin-macro-rows-selftest
step hold-buffers-selftest make hold-buffers-selftest
echo "test: all steps ended after $((SECONDS - start)) s"

# Repeat the end of each failed step's log, so that a short excerpt of the whole log still shows why it failed
failures=$(awk '$2 == "FAIL" {print $1}' "$results")
for name in $failures; do
    echo "test: the last 60 lines of $name ($logs/$name.log):"
    tail -n 60 "$logs/$name.log"
done

passed=$(grep -c " PASS " "$results")
failed=$(grep -c " FAIL " "$results")
echo "test: step times (s):"
sort -k3 -n -r "$results" | sed 's/^/test:   /'
echo "test: failed: ${failures:-none}" | tr '\n' ' '
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
