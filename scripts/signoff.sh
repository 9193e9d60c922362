#!/usr/bin/env bash
# Full sign-off of the final layout: the signoff command, then the project's own
# simulations and layout scripts on the same layout. Every step runs; the exit
# status is non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${SIGNOFF_FLOW:-build/flow}
cores=${SIGNOFF_CORES:-8}
results=$flow/results/ihp-sg13g2/mezdra/base
reports=$flow/reports/ihp-sg13g2/mezdra/base
out=build/signoff/mezdra
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

signoff_run() {
    mkdir -p build/signoff
    local options=()
    [[ ${SIGNOFF_RECORD:-0} == 1 ]] && options+=(--record)
    # The command takes the release bars and the record in separate runs.
    [[ ${SIGNOFF_RELEASE:-0} == 1 ]] && options+=(--release)
    signoff run signoff/mezdra.toml -D flow="$flow" -j "$cores" --out "$out" "${options[@]}" | tee build/signoff/mezdra.log
    local status=${PIPESTATUS[0]}
    grep -q "^SIGNOFF PASS" build/signoff/mezdra.log && return "$status"
    return 1
}

step signoff signoff_run
step occ make --no-print-directory occ FLOW_WORK="$flow" OCC_NETLIST="$results/6_final.v"
step xcheck make --no-print-directory xcheck FLOW_WORK="$flow" XCHECK_NETLIST="$results/6_final.v"
step scan-flush make --no-print-directory scan-flush SCAN_CHAINS="$reports/scan_chains.txt" SCAN_NETLIST="$results/6_final.v"
# The clock-tree figures take the extraction that make views had sign-off make
# of this very layout, which stands even where the full run stops early.
step clock-tree make --no-print-directory clock-tree LAYOUT_RESULTS="$results" LAYOUT_SIGNOFF_SPEF=build/signoff/views/parasitics
step tm2-spacing make --no-print-directory tm2-spacing LAYOUT_RESULTS="$results"
step outline make --no-print-directory outline LAYOUT_RESULTS="$results"
step extra-drc make --no-print-directory extra-drc

# PROVENANCE
# The record names the commit that the flow started from, and says so when the
# tree had changes.
provenance=build/signoff/provenance.txt
if [[ ! -s $provenance ]]; then
    failed=$((failed + 1))
    failures+=("provenance")
    echo "=== provenance: $provenance missing"
else
    cat "$provenance"
    if [[ ${SIGNOFF_RECORD:-0} == 1 ]]; then
        cp "$provenance" runs/signoff_provenance.txt
    fi
    if ! grep -q "^tree clean" "$provenance"; then
        echo "=== provenance: run from a changed tree"
    fi
fi

echo "failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
exit $((failed != 0))
