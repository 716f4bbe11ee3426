# ============================================================
# clock_tree.tcl
# Clock trees, port budgets behind them, setup and hold repair
# ============================================================

source flow/setup.tcl
source tools/views_timer.tcl

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is well under the
# platform's mean figure, so that the tree is not overbuilt.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $flow(cts_root_buffer) -buf_list $flow(cts_buffers) \
    -max_skew $flow(cts_max_skew)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Macro clock leaves
# ------------------------------------------------------------

source flow/macro_clock_sites.tcl

# ------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
foreach mode {scan func} {
    set_mode $mode
    read_sdc -mode $mode constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------

source flow/scan_restitch.tcl
estimate_parasitics -placement

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $flow(cts_hold_margin)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
