# ============================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================

source flow/setup.tcl

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_clock_layer)-$flow(max_layer)
global_placement -timing_driven -density $flow(place_density)

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $flow(place_density)

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# ------------------------------------------------------------
# Legalization
# ------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(FLOW_OUTPUT)].v
