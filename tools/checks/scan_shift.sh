#!/usr/bin/env bash
# ============================================================
# scan_shift.sh
# Scan shift simulation in poppy through every traced chain
# ============================================================
# tools/checks/scan_shift.sh LAYOUT.def|NETLIST.v [WORK_DIR]
# SCAN_RECORD names the stitching record (STAGE.chains), whose chains the
# traced ones must equal flop by flop, or a flow log whose chain lengths must
# match (default build/ofe/3_place.log).
set -uo pipefail

design=${1:?give the stitched DEF or netlist}
work=${2:-build/checks/scan}
kit=${KIT_DIR:-build/kit/asap7}
threads=${CHECK_THREADS:-2}
record=${SCAN_RECORD-build/ofe/3_place.log}

verdict() {
    echo "CHECK scan_shift $1"
    [ "${1%% *}" = PASS ]
    exit $?
}

# ------------------------------------------------------------
# Netlist and chains
# ------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
[ -s "$design" ] || verdict "FAIL no stitched design $design"
netlist=$design
if [[ $design == *.def ]]; then
    netlist=$work/netlist.v
    KIT_DIR=$kit CHECK_DEF=$design CHECK_NETLIST=$netlist \
        openroad -exit -no_init checks/def_netlist.tcl > "$work/netlist.log" 2>&1 \
        || verdict "FAIL could not write a netlist of $design: see $work/netlist.log"
fi

record_option=()
if [ -n "$record" ]; then
    [ -f "$record" ] || verdict "FAIL no stitching record $record (set SCAN_RECORD= to trace without it)"
    record_option=(--record "$record")
fi
python3 checks/scan_chains.py "$netlist" "$work/chains.hex" "${record_option[@]}" > "$work/chains.txt" 2>&1
status=$?
cat "$work/chains.txt"
[ $status -eq 0 ] || verdict "FAIL tracing: $(tail -1 "$work/chains.txt")"

python3 checks/cell_models.py "$kit/verilog/stdcell" "$work/cells" > "$work/cells.log" 2>&1 \
    || verdict "FAIL no cell models: $(tail -1 "$work/cells.log")"

# ------------------------------------------------------------
# Shift
# ------------------------------------------------------------

log=$work/shift.log
poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" -nospecify \
    "$netlist" "$work/cells/cells.v" "$work/cells/clock_gates.v" \
    tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv checks/ofe_scan_tb.sv \
    --top ofe_scan_tb +chains="$work/chains.hex" > "$log" 2>&1
status=$?
grep -E '^scan: ' "$log"
pass=$(grep -E '^SCAN PASS: ' "$log" | tail -1)
if [ $status -ne 0 ] || [ -z "$pass" ] || grep -q '^SCAN FAIL' "$log"; then
    grep -E '^SCAN FAIL|[Ee]rror' "$log" | head -5
    verdict "FAIL (exit $status): see $log"
fi
verdict "PASS $(tail -1 "$work/chains.txt" | sed 's/^scan_chains: //'); ${pass#SCAN PASS: }"
