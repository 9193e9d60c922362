#!/usr/bin/env bash
# Full sign-off: the signoff command, then the project's own simulations and
# layout scripts on the same layout. Every step runs; the exit status is
# non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${SIGNOFF_FLOW:-build/flow}
cores=${SIGNOFF_CORES:-8}
results=$flow/results/ihp-sg13g2/mezdra/base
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
    local name=$1
    local flow_folder=$2
    local threads=$3
    local options=()
    [[ ${SIGNOFF_RECORD:-0} == 1 ]] && options+=(--record)
    # The command takes the release bars and the record in separate runs.
    [[ ${SIGNOFF_RELEASE:-0} == 1 ]] && options+=(--release)
    signoff run "signoff/$name.toml" -D flow="$flow_folder" -j "$threads" --out "build/signoff/$name" \
        "${options[@]}" >"build/signoff/$name.log" 2>&1
    local status=$?
    grep -q "^SIGNOFF PASS" "build/signoff/$name.log" && return "$status"
    return 1
}

signoff_result() {
    local name=$1
    cat "build/signoff/$name.log"
    grep -q "^SIGNOFF PASS" "build/signoff/$name.log"
}

# SIGNOFF COMMAND
mkdir -p build/signoff
signoff_run mezdra "$flow" "$cores"

step signoff signoff_result mezdra
# The handed-off netlist and chain list must be those that the release lists.
step release-sums scripts/release_sums.sh "${RELEASE_SUMS:-doc/sums/release_2_1_2.csv}" \
    mezdra.v="$results/6_final.v" mezdra_scan_chains.txt=build/views/mezdra_scan_chains.txt
step occ make --no-print-directory occ FLOW_WORK="$flow" OCC_NETLIST="$results/6_final.v" TESTS_OUT=build/tests/mezdra
step xcheck make --no-print-directory xcheck FLOW_WORK="$flow" XCHECK_NETLIST="$results/6_final.v" TESTS_OUT=build/tests/mezdra
# The flush runs on the handed-off netlist and chain list.
step scan-flush make --no-print-directory scan-flush SCAN_CHAINS=build/views/mezdra_scan_chains.txt \
    SCAN_NETLIST=build/views/mezdra.v TESTS_OUT=build/tests/mezdra
# The clock-tree figures take the extraction that make views had sign-off make
# of this very layout, which stands even where the full run stops early.
step clock-tree make --no-print-directory clock-tree LAYOUT_RESULTS="$results" \
    LAYOUT_SIGNOFF_SPEF=build/signoff/views/parasitics LAYOUT_OUT=build/layout_checks/mezdra
# SRAM port counts and idle clocks on the final netlist, beside sign-off's macro power
step sram-access make --no-print-directory sram-access-netlist SRAM_ACCESS_NETLIST="$results/6_final.v" \
    SRAM_ACCESS_REPORT=build/signoff/mezdra/report.json SRAM_ACCESS_OUT=build/tests/mezdra/sram_access
step tm2-spacing make --no-print-directory tm2-spacing LAYOUT_RESULTS="$results" LAYOUT_OUT=build/layout_checks/mezdra
step outline make --no-print-directory outline LAYOUT_RESULTS="$results" LAYOUT_OUT=build/layout_checks/mezdra
# Kit rules that sign-off does not see: markers where pad cells abut, and
# antennas through the SRAMs' own wiring and gates
step pad-drc make --no-print-directory pad-drc LAYOUT_RESULTS="$results" LAYOUT_OUT=build/layout_checks/mezdra \
    LAYOUT_DRC_CORES="$cores"
step antenna-gds make --no-print-directory antenna-gds LAYOUT_RESULTS="$results" LAYOUT_OUT=build/layout_checks/mezdra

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
