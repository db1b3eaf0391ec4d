#!/bin/bash
# Cell counts by unit at COV_WIDTH 16 to 20: two syntheses at a time, four threads each.
# Usage: tools/unit_counts.sh OUT_FOLDER
set -euo pipefail
out=$1
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"
for width in 16 17 18 19 20; do
    mkdir -p "$out/cw$width"
    env COUNT_OUT="$out/cw$width" COV_WIDTH=$width THREADS=4 RTL_FILES="$rtl" SDC=constraints/func.sdc \
        gatesyn tools/unit_counts.tcl > "$out/cw$width/synth.log" 2>&1 &
    if [ $((width % 2)) -eq 1 ]; then wait; fi
done
wait
for width in 16 17 18 19 20; do
    grep -q '^cells ' "$out/cw$width/results.txt" || { echo "no result at COV_WIDTH $width"; tail -5 "$out/cw$width/synth.log"; exit 1; }
done
