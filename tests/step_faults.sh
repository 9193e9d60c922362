#!/usr/bin/env bash
# Usage: step_faults.sh OUT FLOW-RESULTS ORFS-COMMAND...
# Runs the height-tap and clock-slew steps on databases prepared so that they
# cannot close, each in a work folder of its own. Passes only when both steps
# stop, and stop for the expected reason.
set -uo pipefail

out=$(realpath -m "$1")
flow_results=$(realpath "$2")
shift 2
orfs=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/step_faults
failed=0

# Prepares a database from the flow's own and runs a step on it, which must fail
#   name source target prepare step expected-message
fault() {
    local name=$1 source=$2 target=$3 prepare=$4 step=$5 expected=$6
    local work=$out/$name
    local results=$work/results/ihp-sg13g2/mezdra/base
    rm -rf "$work"
    mkdir -p "$results"
    cp "$flow_results/$source" "$results/source.odb" || { echo "step faults: no $source"; failed=1; return; }

    if ! FAULT_ODB=$results/source.odb FAULT_OUTPUT=$results/$target \
        "${orfs[@]}" WORK_HOME="$work" run RUN_SCRIPT="$cases/$prepare" RUN_LOG_NAME_STEM=prepare \
        >"$work/prepare.log" 2>&1; then
        echo "step faults: $name: preparation failed, see $work/prepare.log"
        failed=1
        return
    fi

    if "$root/flow/$step" "$results" "${orfs[@]}" WORK_HOME="$work" >"$work/step.log" 2>&1; then
        echo "step faults: $name: $step passed on a database that it cannot close"
        failed=1
    elif grep -q "$expected" "$work/step.log"; then
        echo "step faults: $name: $step failed as expected:"
        grep -m1 "$expected" "$work/step.log" | sed 's/^/    /'
    else
        echo "step faults: $name: $step failed without '$expected', see $work/step.log"
        failed=1
    fi
}

fault tap 5_2_drt.odb 5_2_drt.odb weak_clock_pad.tcl height_tap.sh \
    "no choice of masters brings the window within 0.05 ns"
fault slew 5_2_tap.odb 5_2_tap.odb stretch_leaf.tcl clock_slew.sh \
    "pins still over the limit after buffering"
exit $failed
