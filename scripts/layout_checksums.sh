#!/usr/bin/env bash
# Release layout checksums
# Compares the final DEFs of the built releases with runs/layout_checksums.txt, or writes that file with --write.
set -uo pipefail
cd "$(dirname "$0")/.."

record=${LAYOUT_CHECKSUM_RECORD:-runs/layout_checksums.txt}
results=build/flow/results/asap7/heathfield
releases="1.0:$results/eco/6_final.def 2.0:$results/grade_938/eco/6_final.def 2.1:$results/grade_938_throttle/6_final.def
  3.0:$results/compact/eco/6_final.def"

# Write the record from the layouts in build/
if [ "${1:-}" = "--write" ]; then
    {
        echo "# sha256 of each release's final DEF, written by scripts/layout_checksums.sh --write"
        for entry in $releases; do
            file=${entry#*:}
            [ -f "$file" ] || { echo "layout_checksums: FAIL, $file is missing" >&2; exit 1; }
            echo "${entry%%:*} $(sha256sum "$file" | cut -d' ' -f1)"
        done
    } > "$record"
    echo "layout_checksums: wrote $record"
    exit 0
fi

# Compare each release that the record lists
status=0
while read -r release sum; do
    case "$release" in \#*|"") continue ;; esac
    file=""
    for entry in $releases; do
        [ "${entry%%:*}" = "$release" ] && file=${entry#*:}
    done
    if [ -z "$file" ] || [ ! -f "$file" ]; then
        echo "layout_checksums: FAIL, release $release has no final DEF in build/"
        status=1
    elif [ "$(sha256sum "$file" | cut -d' ' -f1)" = "$sum" ]; then
        echo "layout_checksums: release $release final DEF byte-identical to the record ($sum)"
    else
        echo "layout_checksums: FAIL, release $release final DEF differs from the record"
        status=1
    fi
done < "$record"
exit $status
