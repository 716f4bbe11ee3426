#!/usr/bin/env bash
# ============================================================
# idle_power.sh
# Idle against workload power, poppy activity on the layout
# ============================================================
# tools/checks/idle_power.sh LAYOUT.def [WORK_DIR]
set -uo pipefail

design=${1:?give the placed or routed DEF}
work=${2:-build/checks/power}
kit=${KIT_DIR:-build/kit/asap7}
threads=${CHECK_THREADS:-2}
limit_pct=15
window_start_ps=2000000   # WINDOW_START_NS of checks/ofe_power_tb.sv

verdict() {
    echo "CHECK idle_power $1"
    [ "${1%% *}" = PASS ]
    exit $?
}

# ------------------------------------------------------------
# Netlist and models
# ------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
[ -s "$design" ] || verdict "FAIL no layout $design"
KIT_DIR=$kit CHECK_DEF=$design CHECK_NETLIST=$work/netlist.v \
    openroad -exit -no_init checks/def_netlist.tcl > "$work/netlist.log" 2>&1 \
    || verdict "FAIL could not write a netlist of $design: see $work/netlist.log"
python3 checks/cell_models.py "$kit/verilog/stdcell" "$work/cells" --open-cells > "$work/cells.log" 2>&1 \
    || verdict "FAIL no cell models: $(tail -1 "$work/cells.log")"

# ------------------------------------------------------------
# Activity windows
# ------------------------------------------------------------

# Each run writes the activity of its window, from the window start to
# the run's end. poppy escapes the dots, brackets and dollar signs of the
# flat instance names; the layout's names keep only the brackets escaped.
for window in idle workload; do
    log=$work/$window.log
    poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" -nospecify \
        "$work/netlist.v" "$work/cells/cells.v" "$work/cells/clock_gates.v" \
        tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv checks/ofe_power_tb.sv \
        --top ofe_power_tb +window=$window \
        --activity "$work/$window.raw.saif" --activity-scope ofe_power_tb.u_dut \
        --activity-from $window_start_ps > "$log" 2>&1
    status=$?
    grep -E '^POWER ' "$log"
    if [ $status -ne 0 ] || ! grep -q '^POWER PASS' "$log" || [ ! -s "$work/$window.raw.saif" ]; then
        verdict "FAIL $window window did not run (exit $status): see $log"
    fi
    sed '/^(INSTANCE /s/\\\([^][]\)/\1/g' "$work/$window.raw.saif" > "$work/$window.saif"
done

# ------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------

for window in idle workload; do
    KIT_DIR=$kit CHECK_DEF=$design CHECK_SAIF=$work/$window.saif CHECK_SCOPE=ofe_power_tb/u_dut \
        CHECK_SUMMARY=$work/$window.power openroad -exit -no_init checks/power.tcl \
        > "$work/$window.power.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$work/$window.power" ]; then
        grep -E '^power: |Error' "$work/$window.power.log" | head -5
        verdict "FAIL no power for the $window window (exit $status): see $work/$window.power.log"
    fi
done

# ------------------------------------------------------------
# Ratio
# ------------------------------------------------------------

python3 checks/idle_ratio.py "$work/idle.power" "$work/workload.power" $limit_pct > "$work/ratio.txt" 2>&1
status=$?
cat "$work/ratio.txt"
line=$(grep -E '^(PASS|FAIL) ' "$work/ratio.txt" | tail -1)
[ -n "$line" ] || verdict "FAIL no ratio: see $work/ratio.txt"
[ $status -eq 0 ] && [ "${line%% *}" = PASS ] && verdict "$line"
verdict "FAIL ${line#* }"
