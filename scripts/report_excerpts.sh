#!/usr/bin/env bash
# short excerpts of each stage's reports of a flow run, for runs/: RUN_DIR FLOW_DIR STAGE..
# the head of every timing, clock, tree and congestion report, so that the committed copy stays short
set -euo pipefail
out=$1
flow=$2
shift 2
mkdir -p "$out"
for stage in "$@"; do
    excerpt=$out/$stage.txt
    echo "excerpt of the flow's reports, written by scripts/report_excerpts.sh" > "$excerpt"
    found=0
    for report in timing.rpt clock.rpt cts.rpt congestion.rpt floorplan.rpt rounds.rpt; do
        [ -f "$flow/$stage/$report" ] || continue
        found=1
        {
            echo "== $stage/$report"
            head -n 30 "$flow/$stage/$report"
            echo
        } >> "$excerpt"
    done
    if [ "$found" -eq 0 ]; then
        echo "no report in $flow/$stage" >&2
        exit 1
    fi
done
