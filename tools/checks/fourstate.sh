#!/usr/bin/env bash
# ============================================================
# fourstate.sh
# Four-state power-up simulation in poppy, RTL or netlist
# ============================================================
# tools/checks/fourstate.sh rtl|NETLIST.v|LAYOUT.def [WORK_DIR]
# DESIGN names the configuration's design description (default design.json),
# whose files and defines, the lane count among them, the RTL run reads.
# FOURSTATE_BENCH replaces the bench (default checks/ofe_fourstate_tb.sv).
set -uo pipefail

design=${1:?give rtl or a netlist}
work=${2:-build/checks/fourstate}
kit=${KIT_DIR:-build/kit/asap7}
threads=${CHECK_THREADS:-2}
description=${DESIGN:-design.json}

verdict() {
    echo "CHECK fourstate $1"
    [ "${1%% *}" = PASS ]
    exit $?
}

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
python3 checks/cell_models.py "$kit/verilog/stdcell" "$work/cells" > "$work/cells.log" 2>&1 \
    || verdict "FAIL no cell models: $(tail -1 "$work/cells.log")"

if [ "$design" = rtl ]; then
    label=rtl
    scripts/design_info.py "$description" files > "$work/sources.f" \
        || verdict "FAIL $description gives no file list"
    echo "$work/cells/cells.v" >> "$work/sources.f"
    defines=$(scripts/design_info.py "$description" defines) \
        || verdict "FAIL $description gives no defines"
    scripts/design_info.py "$description" lanes > /dev/null \
        || verdict "FAIL $description gives no lane count"
    options=()
    for define in $defines; do
        options+=("-D$define")
    done
else
    label=netlist
    [ -s "$design" ] || verdict "FAIL no netlist $design"
    netlist=$design
    if [[ $design == *.def ]]; then
        netlist=$work/netlist.v
        KIT_DIR=$kit CHECK_DEF=$design CHECK_NETLIST=$netlist \
            openroad -exit -no_init checks/def_netlist.tcl > "$work/netlist.log" 2>&1 \
            || verdict "FAIL could not write a netlist of $design: see $work/netlist.log"
    fi
    { echo "$netlist"; echo "$work/cells/cells.v"; } > "$work/sources.f"
    options=(-nospecify)
fi
{
    echo tb/models/fakeram_256x128.sv
    echo tb/models/fakeram_256x64.sv
    echo "$work/cells/clock_gates.v"
    echo "${FOURSTATE_BENCH:-checks/ofe_fourstate_tb.sv}"
} >> "$work/sources.f"
while read -r file; do
    [ -f "$file" ] || verdict "FAIL ($label) missing source $file"
done < "$work/sources.f"

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

# Closed start: unknown enables keep the gates shut, so only the reset's
# own override can open them. Unknown start: the latches follow X.
summary=""
for start in closed unknown; do
    log="$work/$label.$start.log"
    poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" "${options[@]}" \
        -f "$work/sources.f" --top ofe_fourstate_tb +gate_start=$start > "$log" 2>&1
    status=$?
    pass=$(grep -E '^FOURSTATE PASS: ' "$log" | tail -1)
    if [ $status -ne 0 ] || [ -z "$pass" ] || grep -q '^FOURSTATE FAIL' "$log"; then
        grep -E '^fourstate: |^FOURSTATE FAIL|[Ee]rror' "$log" | head -12
        verdict "FAIL ($label, gates start $start, exit $status): see $log"
    fi
    summary="$summary; $start start: ${pass#FOURSTATE PASS: }"
done
[ "$label" = rtl ] && named="the RTL" || named=$design
verdict "PASS on ${named}${summary}"
