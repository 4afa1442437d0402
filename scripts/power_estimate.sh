#!/usr/bin/env bash
# Power estimate of a saved stage

set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 BLOCK STAGE ACTIVITY [REPORT]" >&2
    exit 2
fi
block=$1
stage=$2
activity=$3
report=${4:-build/$block/$stage.power.rpt}
threads=${THREADS:-4}

# Take the layout tool's command from the make include of the tools
layout_run=$(make -s -f tools/tools.mk --eval 'print_layout_run: ; @echo $(PNR_RUN)' THREADS="$threads" print_layout_run)

echo "power_estimate: $block at $stage, activity $activity"
log=${report%.rpt}.log
mkdir -p "$(dirname "$report")"
if ! BLOCK=$block STAGE=$stage ACTIVITY=$activity REPORT=$report PLATFORM_DIR=${PLATFORM_DIR:-build/platform} THREADS=$threads \
        $layout_run scripts/power_estimate.tcl > "$log" 2>&1; then
    grep -E '^power:' "$log" | tail -20
    tail -3 "$log"
    echo "power_estimate: failed, see $log"
    exit 1
fi
grep -E '^power:' "$log" | grep -v '^power: wrote'
cat "$report"
