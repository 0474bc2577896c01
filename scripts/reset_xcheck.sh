#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

usage="usage: SIMULATOR='COMMAND' reset_xcheck.sh [--cells] OUTPUT_DIR SOURCE..."

# SIMULATOR is the command that runs the file list given after it, with reset_xcheck_tb as top and without
# specify blocks.
fail() {
    echo "reset_xcheck: FAIL $*"
    exit 1
}

cells=0
if [ "${1:-}" = "--cells" ]; then
    cells=1
    shift
fi
[ $# -ge 2 ] || fail "$usage"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
output=$1
shift
here=$(cd "$(dirname "$0")/.." && pwd)
bench=$here/tests/reset_xcheck/reset_xcheck_tb.sv
mkdir -p "$output" || fail "cannot make $output"
rm -f "$output"/files.f "$output"/run.log

# Collect the sources, macro models and testbench
for file in "$@" "$here"/macros/fakeregfile_128x64.v "$here"/macros/fakeregfile_32x46.v "$bench"; do
    [ -f "$file" ] || fail "missing $file"
    echo "$file" >> "$output/files.f"
done

# Add the kit's cell models
# The RTL instantiates kit cells in its clock wrappers, and a netlist is all kit cells. The kit models only
# the RVT cells, so for a netlist the LVT and SLVT cells get run-time copies under their own names,
# without the primitives that the RVT files already define.
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rvt_models=$(ls "$models"/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)
[ -n "$rvt_models" ] || fail "no cell models in $models"
for model in $rvt_models; do
    echo "-v $model" >> "$output/files.f"
    [ $cells -eq 1 ] || continue
    mkdir -p "$output/cells"
    for flavor in L SL; do
        copy=$output/cells/$(basename "$model" .v | sed "s/_RVT_/_${flavor}VT_/").v
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$model" > "$copy" ||
            fail "cannot copy $model"
        echo "-v $copy" >> "$output/files.f"
    done
done
if [ $cells -eq 1 ]; then
    echo "reset_xcheck: netlist with the kit's cell models"
else
    echo "reset_xcheck: RTL with the kit's models of its wrapper cells"
fi

# Simulate from an all-unknown start
echo "reset_xcheck: simulating in $output"
$SIMULATOR "$output/files.f" 2>&1 | tee "$output/run.log"
status=$?

# Judge the simulator's exit and the bench's summary
[ $status -eq 0 ] || fail "the simulation ended with exit $status"
checked=$(sed -n 's/^reset_xcheck: cycles_checked \([0-9]*\)$/\1/p' "$output/run.log")
unknown=$(sed -n 's/^reset_xcheck: unknown_outputs \([0-9]*\)$/\1/p' "$output/run.log")
[ -n "$checked" ] && [ -n "$unknown" ] || fail "the simulation printed no summary"
[ "$checked" -gt 0 ] || fail "no cycle was checked"
grep -q '^reset_xcheck: unknown_at_start 1$' "$output/run.log" || fail "the outputs were known before reset acted"
[ "$unknown" -eq 0 ] || fail "$unknown unknown control outputs"
grep -q '^reset_xcheck: PASS' "$output/run.log" || fail "the bench did not pass"
echo "reset_xcheck: PASS, $checked cycles checked, no unknown control output"
