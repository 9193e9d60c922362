#!/usr/bin/env bash
# Usage: clock_slew.sh RESULTS ORFS-COMMAND...
# Holds the clock pins to sign-off's slew limit at the typical corner, on the
# routed database that the tap step wrote (5_2_tap.odb), and writes
# 5_2_route.odb for the final stage. Pins over the limit get a buffer beside
# them and are measured once more; the step fails if any pin stays over.
set -euo pipefail

results=$1
shift
orfs=("$@")
script=$(cd "$(dirname "$0")" && pwd)/clock_slew.tcl
work=$results/slew
rm -rf "$work"
mkdir -p "$work"

measure() {
    SLEW_STEP=measure SLEW_ODB=$1 SLEW_SPEF=$work/$2.spef SLEW_PINS=$work/$2.pins \
        "${orfs[@]}" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="5_5_slew_$2"
    [[ -f $work/$2.pins ]] || { echo "clock slew: the $2 measurement wrote no pin list" >&2; exit 1; }
}

measure "$results/5_2_tap.odb" before
if [[ -z $(tr -d '[:space:]' <"$work/before.pins") ]]; then
    echo "clock slew: every clock pin within the limit"
    cp "$results/5_2_tap.odb" "$results/5_2_route.odb"
    exit 0
fi

SLEW_STEP=buffer SLEW_ODB=$results/5_2_tap.odb SLEW_PINS=$work/before.pins SLEW_OUTPUT=$work/buffered.odb \
    "${orfs[@]}" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=5_5_slew_buffer
measure "$work/buffered.odb" after
if [[ -n $(tr -d '[:space:]' <"$work/after.pins") ]]; then
    echo "clock slew: pins still over the limit after buffering: $(cat "$work/after.pins")" >&2
    exit 1
fi
cp "$work/buffered.odb" "$results/5_2_route.odb"
echo "clock slew: buffered, every clock pin within the limit"
