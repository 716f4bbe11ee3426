# ============================================================
# route.tcl
# Global and detailed routing on M2 to M7
# ============================================================

set ::clock_tree_built 1
source flow/setup.tcl
source tools/views_timer.tcl

# ------------------------------------------------------------
# Global routing
# ------------------------------------------------------------

set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_clock_layer)-$flow(max_layer)
set_global_routing_layer_adjustment $flow(min_layer)-$flow(max_layer) $flow(route_adjustment)
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# ------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------

# Below its aim, setup repair on global routes resizes every cell at once.
# With the spares in ofe it swapped 10,450 cells to another Vt to lift a
# +6.4 ps worst slack, which cost 0.6 mW; the ECO repairs setup again on
# extracted parasitics, so this stage changes only the failing paths.
repair_design
repair_timing -setup -few_cells
repair_timing -hold -hold_margin $flow(route_hold_margin)
detailed_placement
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_wire_length -global_route -summary
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------

detailed_route -bottom_routing_layer $flow(min_layer) -top_routing_layer $flow(max_layer) \
    -output_drc [file rootname $::env(FLOW_OUTPUT)].drc
check_antennas

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

# ------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
