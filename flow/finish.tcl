# ============================================================
# finish.tcl
# Fill, final checks and the sign-off database
# ============================================================

set ::clock_tree_built 1
source flow/setup.tcl

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

# ------------------------------------------------------------
# Save
# ------------------------------------------------------------

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog -remove_cells [concat {TAPCELL*} $flow(fill_cells)] [file rootname $::env(FLOW_OUTPUT)].v
