#!/usr/bin/env bash
# Throttle bench self-test

set -u -o pipefail

usage="usage: SIMULATOR='COMMAND' [PLUSARGS='+ARG ...'] bench_selftest.sh OUTPUT_DIR PATCHED_DIR"

# SIMULATOR runs the file list and plusargs given after it, with heathfield_tb as top and without specify
# blocks. PATCHED_DIR holds the patched rtl/, model/ and tb/. PLUSARGS go to every run, after +test.
fail() {
    echo "throttle_bench_selftest: FAIL $*"
    exit 1
}

[ $# -eq 2 ] || fail "$usage"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
output=$1
patched=$2
plusargs=${PLUSARGS:-}
here=$(cd "$(dirname "$0")/../.." && pwd)
table=$here/tests/throttle/bad_inputs.txt
rtl_files="heathfield_pkg clock_gate clock_mux sram_two_port instruction_input issue_buffer dependence_checker
  issue_select register_alias_table collector_control collector_lane register_bank heathfield"
[ -f "$table" ] || fail "missing $table"
mkdir -p "$output" || fail "cannot make $output"

# Write the file list of one RTL copy
file_list() {
    local rtl=$1
    local list=$2
    local name
    rm -f "$list"
    for name in $rtl_files; do
        [ -f "$rtl/$name.sv" ] || fail "missing $rtl/$name.sv"
        echo "$rtl/$name.sv" >> "$list"
    done
    for file in "$here"/macros/fakeregfile_128x64.v "$here"/macros/fakeregfile_32x46.v \
                "$patched"/model/heathfield_model.sv "$patched"/tb/heathfield_tb.sv; do
        [ -f "$file" ] || fail "missing $file"
        echo "$file" >> "$list"
    done

    # The clock wrappers instantiate kit cells
    for model in "${FLOW_HOME:?FLOW_HOME is not set}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
        [ -f "$model" ] || fail "no cell models in $FLOW_HOME"
        echo "-v $model" >> "$list"
    done
}

# Run one test and give its last BENCH line
run_test() {
    local list=$1
    local test=$2
    local log=$3
    # shellcheck disable=SC2086
    $SIMULATOR "$list" "+test=$test" $plusargs > "$log" 2>&1
    local status=$?
    [ $status -eq 0 ] || echo "throttle_bench_selftest: the simulator ended with exit $status" >> "$log"
    grep '^BENCH ' "$log" | tail -1
}

# Every named run must pass on the patched RTL itself
runs=$(grep -v '^#' "$table" | awk 'NF { print $3 }' | tr ',' '\n' | sort -u)
[ -n "$runs" ] || fail "no bad input in $table"
mkdir -p "$output/good"
file_list "$patched/rtl" "$output/good/files.f"
for test in $runs; do
    echo "throttle_bench_selftest: running $test on the patched RTL"
    result=$(run_test "$output/good/files.f" "$test" "$output/good/$test.log")
    [ "$result" = "BENCH PASS" ] || fail "$test does not pass on the patched RTL: ${result:-no BENCH line}"
done

# Each bad input must change its file and fail each of its runs with its message. A row whose message starts
# with "miss:" is a bad input that no run catches: its runs must still pass, and the row gives the reason.
caught=0
missed=0
while read -r edit file tests message; do
    case "$edit" in ''|'#'*) continue ;; esac
    [ -n "$message" ] || fail "no message for $edit in $table"
    name=$(basename "$edit" .sed)
    work=$output/$name
    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$patched/rtl" "$work/rtl" || fail "cannot copy $patched/rtl"
    sed -i -f "$here/tests/throttle/$edit" "$work/rtl/$file" || fail "$edit does not run"
    ! cmp -s "$patched/rtl/$file" "$work/rtl/$file" || fail "$edit no longer changes $file"
    file_list "$work/rtl" "$work/files.f"
    for test in ${tests//,/ }; do
        echo "throttle_bench_selftest: running $test on $name"
        result=$(run_test "$work/files.f" "$test" "$work/$test.log")
        case "$message" in
            miss:*)
                [ "$result" = "BENCH PASS" ] || \
                    fail "$test now fails on $name, listed as a miss: ${result:-no BENCH line}"
                echo "throttle_bench_selftest: $name passes $test, a listed miss (${message#miss: })"
                ;;
            *)
                case "$result" in
                    "BENCH FAIL"*) ;;
                    *) fail "$test passed on $name: ${result:-no BENCH line}" ;;
                esac
                grep -E "^ERROR cycle [0-9]+: $message" "$work/$test.log" > /dev/null || \
                    fail "$test failed on $name without the error \"$message\": $result"
                echo "throttle_bench_selftest: $name fails $test: $(grep -E -m 1 "^ERROR cycle [0-9]+: $message" "$work/$test.log")"
                ;;
        esac
    done
    case "$message" in
        miss:*) missed=$((missed + 1)) ;;
        *) caught=$((caught + 1)) ;;
    esac
done < "$table"
echo "throttle_bench_selftest: PASS, each of $caught bad inputs failed its runs with its error, $missed listed misses"
