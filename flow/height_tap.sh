#!/usr/bin/env bash
# Usage: height_tap.sh RESULTS ORFS-COMMAND...
# Sets the hgt_clk divider tap on the routed database, before the final stage.
# Each round extracts the layout, times every choice of tap masters at the fast
# and then the slow corner, and stops once the setup and hold sides of the
# height window are within 0.05 ns of each other. Otherwise it swaps the tap
# cells, routes their nets again and starts the next round.
set -euo pipefail

results=$1
shift
orfs=("$@")
source_folder=$(cd "$(dirname "$0")" && pwd)
work=$results/tap
rm -rf "$work"
mkdir -p "$work"

odb=$results/5_2_drt.odb
for round in 1 2 3; do
    for corner in fast slow; do
        TAP_ODB=$odb TAP_SPEF=$work/round$round.spef TAP_CORNER=$corner \
        TAP_TABLE=$work/tap_$corner.txt TAP_CHOICE=$work/round$round.choice \
            "${orfs[@]}" run RUN_SCRIPT="$source_folder/height_tap.tcl" \
            RUN_LOG_NAME_STEM="5_4_tap_round${round}_$corner"
    done
    cp "$work/tap_fast.txt" "$work/round${round}_fast.txt"
    cp "$work/tap_slow.txt" "$work/round${round}_slow.txt"

    read -r balanced < <(sed -n 's/.* \([01]\)$/\1/p' "$work/round$round.choice")
    if [[ $balanced == 1 ]]; then
        echo "height tap: window within 0.05 ns after round $round"
        cp "$odb" "$results/5_2_route.odb"
        exit 0
    fi
    if [[ $round == 3 ]]; then
        break
    fi

    TAP_ODB=$odb TAP_CHOICE=$work/round$round.choice TAP_OUTPUT=$work/round$round.odb \
        "${orfs[@]}" run RUN_SCRIPT="$source_folder/height_tap_apply.tcl" \
        RUN_LOG_NAME_STEM="5_4_tap_round${round}_apply"
    odb=$work/round$round.odb
done
echo "height tap: window sides still more than 0.05 ns apart after three rounds" >&2
exit 1
