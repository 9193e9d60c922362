#!/usr/bin/env bash
# Usage: release_sums.sh SUMS NAME=PATH...
# Each PATH must have the SHA-256 that the release's sums file lists for NAME.
set -uo pipefail

sums=$1
shift
[[ -f $sums ]] || { echo "release sums: $sums missing"; exit 1; }
[[ $(head -1 "$sums") == "file,sha256" ]] || { echo "release sums: $sums does not start with file,sha256"; exit 1; }
if bad=$(tail -n +2 "$sums" | grep -nvE '^[A-Za-z0-9_.]+,[0-9a-f]{64}$'); then
    echo "release sums: unparsed line in $sums: $bad"
    exit 1
fi
(($#)) || { echo "release sums: no file to compare"; exit 1; }

failed=0
for pair in "$@"; do
    name=${pair%%=*}
    path=${pair#*=}
    listed=$(awk -F, -v name="$name" 'NR > 1 && $1 == name { print $2 }' "$sums")
    if [[ $(wc -w <<<"$listed") != 1 ]]; then
        echo "release sums: $sums lists $name $(wc -w <<<"$listed") times"
        failed=1
        continue
    fi
    if [[ ! -f $path ]]; then
        echo "release sums: $path missing"
        failed=1
        continue
    fi
    built=$(sha256sum <"$path" | cut -d' ' -f1)
    echo "$name listed $listed"
    echo "$name built  $built ($path)"
    [[ $listed == "$built" ]] || { echo "release sums: $name differs from the release"; failed=1; }
done
exit $failed
