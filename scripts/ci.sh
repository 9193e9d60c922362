#!/usr/bin/env bash
# Landing checks, each a step that passes or fails on its exit status.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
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

signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" -j "$threads" --out "$out" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    grep -q "^SIGNOFF PARTIAL" "$out.log" && return "$status"
    return 1
}

mkdir -p build/ci
step model python3 model/check_model.py
step sram-access make sram-access TESTS_JOBS=4
step function signoff_step signoff/mezdra.toml build/ci/function --only lock,design,bench,mutants,coverage
step place make place FLOW_THREADS="$threads"
step floorplan make check-placed
step early signoff_step signoff/mezdra.toml build/ci/early --early build/flow/results/ihp-sg13g2/mezdra/base/3_place.odb

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
exit $((failed != 0))
