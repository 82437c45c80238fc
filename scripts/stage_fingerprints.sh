#!/bin/bash
# Stage fingerprints: md5 of each stage database written as DEF, without its header
# comments, date and version lines, and of the synthesized netlist.
# Usage: stage_fingerprints.sh RESULTS_DIR OUT_FILE
set -euo pipefail
results=$1
out=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

stages="2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final"

[ -f "$results/1_2_yosys.v" ] || { echo "stage_fingerprints: $results/1_2_yosys.v missing"; exit 1; }
for stage in $stages; do
    [ -f "$results/$stage.odb" ] || { echo "stage_fingerprints: $results/$stage.odb missing"; exit 1; }
    echo "read_db $results/$stage.odb
write_def $work/$stage.def" > "$work/$stage.tcl"
    openroad -exit -no_init -threads 1 "$work/$stage.tcl" > "$work/$stage.log" 2>&1 &
done
wait
status=0

{
    echo "1_2_yosys.v $(md5sum < "$results/1_2_yosys.v" | cut -d' ' -f1)"
    for stage in $stages; do
        if [ ! -s "$work/$stage.def" ] || ! grep -q '^END DESIGN' "$work/$stage.def"; then
            echo "stage_fingerprints: no DEF written for $stage" >&2
            tail -5 "$work/$stage.log" >&2
            status=1
            continue
        fi
        echo "$stage $(grep -v -E '^#|DATE|VERSION' "$work/$stage.def" | md5sum | cut -d' ' -f1)"
    done
} > "$out.tmp"
[ $status -eq 0 ] || { echo "stage_fingerprints: failed"; exit 1; }
mv "$out.tmp" "$out"
cat "$out"
