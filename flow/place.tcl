# ============================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================

source flow/setup.tcl
source flow/regions.tcl

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_clock_layer)-$flow(max_layer)
global_placement -timing_driven -density $flow(place_density)

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# The groups stay fixed through the incremental pass, so that the grid
# keeps its reach, and are legalized with the rest.
if {[llength $flow(spare_cells)]} {
    source flow/spare_cells.tcl
}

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

# The legalizer keeps every cell out of a region that it does not belong
# to, so the port and repair buffers and the spares first join the region
# they stand in.
foreach name [dict keys $::spare_record] {
    [$block findInst $name] setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach fence [$block getRegions] {
        set box [lindex [$fence getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $fence addInst $inst
            break
        }
    }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# Unconstrained endpoints, in both modes. The first stages of synchronizers
# are left out: their inputs are bounded by set_max_delay alone.
foreach mode {func scan} {
    set_mode $mode
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    foreach line [split $text "\n"] {
        set pin [string trim $line]
        if {[string match Warning:* $pin] || $pin eq "" || [string match *first_stage* $pin]} continue
        error "place: unconstrained endpoint $pin in mode $mode"
    }
}
set_mode func

# Every macro fixed inside the core, clear of the others
set core  [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$macro getName] is not fixed inside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "place: macros [$macro getName] and [$other getName] overlap"
        }
    }
}

# Every supply pin joined to the grid
check_power_grid -net VDD
check_power_grid -net VSS

# The regions have served placement. The tree builder legalizes its own
# buffers, which join no region, so the later stages place without them.
foreach fence [$block getRegions] {
    odb::dbRegion_destroy $fence
}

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
