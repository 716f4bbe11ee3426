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
# Common trunk
# ------------------------------------------------------------

# The builder sizes the cells above the first branch point by load alone,
# since they add no skew. A BUFx8 there on a 150 um net added about 20 ps
# to every register of ofe, so they take the root's cell.
set block [ord::get_db_block]
set net   [[$block findBTerm clk] getNet]
while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[[$inst getMaster] getName] ne $flow(cts_root_buffer)} {
        puts "clock trunk: [$inst getName] [[$inst getMaster] getName] to $flow(cts_root_buffer)"
        replace_cell $inst $flow(cts_root_buffer)
    }
    set net [[$inst findITerm Y] getNet]
}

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
