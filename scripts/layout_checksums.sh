#!/usr/bin/env bash
# Release layout checksums
# Compares the final DEFs of the named releases (all in runs/layout_checksums.txt when none is named) with that
# record, or writes their lines into it with --write.
set -uo pipefail
cd "$(dirname "$0")/.."

record=${LAYOUT_CHECKSUM_RECORD:-runs/layout_checksums.txt}
results=build/flow/results/asap7/heathfield
releases="1.0:$results/eco/6_final.def 1.1:$results/in_order/6_final.def 2.0:$results/grade_938/eco/6_final.def
  2.1:$results/grade_938_throttle/6_final.def 3.0:$results/compact/eco/6_final.def
  1.2:$results/in_order_drcfix/6_final.def 3.1:$results/compact_drcfix/6_final.def
  2.2:$results/grade_938_throttle_drcfix/6_final.def 1.3:$results/in_order_respin/eco/6_final.def
  3.2:$results/compact_respin/eco/6_final.def"

final_def() {
    for entry in $releases; do
        [ "${entry%%:*}" = "$1" ] && { echo "${entry#*:}"; return 0; }
    done
    return 1
}

# Write the named releases' lines, keeping the others in the record's order
if [ "${1:-}" = "--write" ]; then
    shift
    [ $# -gt 0 ] || { echo "layout_checksums: FAIL, --write needs the releases to write" >&2; exit 1; }
    lines=$(grep -v '^#' "$record" 2>/dev/null)
    for release in "$@"; do
        file=$(final_def "$release") || { echo "layout_checksums: FAIL, no release $release" >&2; exit 1; }
        [ -f "$file" ] || { echo "layout_checksums: FAIL, $file is missing" >&2; exit 1; }
        line="$release $(sha256sum "$file" | cut -d' ' -f1)"
        if echo "$lines" | grep -q "^$release "; then
            lines=$(echo "$lines" | sed "s/^$release .*/$line/")
        else
            lines=$(printf '%s\n%s' "$lines" "$line" | sed '/^$/d')
        fi
    done
    {
        echo "# sha256 of each release's final DEF, written by scripts/layout_checksums.sh --write"
        echo "$lines"
    } > "$record"
    echo "layout_checksums: wrote $* into $record"
    exit 0
fi

# Compare each named release, or every release in the record
if [ $# -gt 0 ]; then
    wanted="$*"
else
    wanted=$(awk '!/^#/ && NF {print $1}' "$record")
fi
status=0
for release in $wanted; do
    sum=$(awk -v release="$release" '$1 == release {print $2}' "$record")
    file=$(final_def "$release")
    if [ -z "$sum" ]; then
        echo "layout_checksums: FAIL, release $release has no line in $record"
        status=1
    elif [ -z "$file" ] || [ ! -f "$file" ]; then
        echo "layout_checksums: FAIL, release $release has no final DEF in build/"
        status=1
    elif [ "$(sha256sum "$file" | cut -d' ' -f1)" = "$sum" ]; then
        echo "layout_checksums: release $release final DEF byte-identical to the record ($sum)"
    else
        echo "layout_checksums: FAIL, release $release final DEF differs from the record"
        status=1
    fi
done
exit $status
