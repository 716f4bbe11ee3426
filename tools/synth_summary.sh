#!/usr/bin/env bash
# ============================================================
# synth_summary.sh
# Cells, area and slack estimate from a synthesis log
# ============================================================
# tools/synth_summary.sh LOG prints: cells registers area_um2 slack_ps
set -euo pipefail

log=$1
summary=$(grep -m1 '\[FLOW-040\]' "$log" || true)
if [ -z "$summary" ]; then
    echo "synth_summary: no FLOW-040 line in $log" >&2
    exit 1
fi

# The estimate reads "met with N ps to spare" or "missed by N ps".
read -r cells registers area slack < <(sed -nE \
    -e 's/.*\] ([0-9]+) cells, ([0-9]+) of them registers, area ([0-9.]+); .* met with ([0-9]+) ps to spare.*/\1 \2 \3 \4/p' \
    -e 's/.*\] ([0-9]+) cells, ([0-9]+) of them registers, area ([0-9.]+); .* missed by ([0-9]+) ps.*/\1 \2 \3 -\4/p' \
    <<< "$summary") || true
if [ -z "${slack:-}" ]; then
    echo "synth_summary: cannot read: $summary" >&2
    exit 1
fi
echo "$cells $registers $area $slack"
