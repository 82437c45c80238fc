#!/bin/bash
# Shift-mode margins of the scan pins, from sign-off's endpoint tables
# Usage: shift_margins.sh SIGNOFF_OUT
set -u
timing=$1/timing/shift
status=0

# Setup at the slow corner, hold at the fast one
for entry in max:slow_1p08V_125C min:fast_1p32V_m40C; do
    kind=${entry%%:*}
    corner=${entry#*:}
    table=$timing/$corner/sta.tsv
    [ -f "$table" ] || { echo "shift_margins: missing $table"; exit 1; }

    # Each endpoint row gives the worst path's slack, endpoint and startpoint
    awk -F'\t' -v kind=$kind -v corner=$corner '
        function keep(group, slack, path) {
            if (!(group in worst) || slack < worst[group]) { worst[group] = slack; where[group] = path }
        }
        $1 == "slack" && $2 == kind {
            if (NF < 7 || $5 !~ /^-?[0-9]+(\.[0-9]+)?$/) {
                printf "shift_margins: unparsed line %d of %s: %s\n", FNR, FILENAME, $0
                bad = 1
                exit 1
            }
            rows++
            if ($7 ~ /^frame_in_data\[/) keep("scan in", $5 + 0, $7 " to " $6)
            if ($6 ~ /^frame_out_data\[/) keep("scan out", $5 + 0, $7 " to " $6)
            if ($7 == "scan_en") keep("scan_en", $5 + 0, $7 " to " $6)
        }
        END {
            if (bad)
                exit 1
            printf "shift_margins: %s %s, %d endpoints\n", corner, kind == "max" ? "setup" : "hold", rows
            missing = 0
            n = split("scan in,scan out,scan_en", groups, ",")
            for (i = 1; i <= n; i++) {
                g = groups[i]
                if (g in worst)
                    printf "shift_margins: %-8s %+.3f ns  %s\n", g, worst[g], where[g]
                else {
                    printf "shift_margins: %s has no endpoint in %s\n", g, FILENAME
                    missing = 1
                }
            }
            exit missing
        }' "$table" || status=1
done
exit $status
