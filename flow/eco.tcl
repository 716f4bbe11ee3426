# ============================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================

set ::clock_tree_built 1
source flow/setup.tcl

# ------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------

# The rules hold one model, so one extraction serves both corners. Each scene
# reads the file for itself, as sign-off times one corner at a time. Vias take
# the kit's resistances, which the setup loads with the layer values.
proc time_corners {title} {
    global kit
    set spef [file rootname $::env(FLOW_OUTPUT)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    foreach scene {SS FF scan_SS scan_FF} {
        read_spef -corner $scene $spef
    }
    set setup_slack {}
    foreach {mode prefix} {func "" scan scan_} {
        set setup [worst_slack -max -scene ${prefix}SS]
        puts [format "%-6s %-4s setup at SS: WNS %7.1f ps, TNS %9.1f ps   hold at FF: %6.1f ps" \
            $title $mode $setup [total_negative_slack -max -scene ${prefix}SS] \
            [worst_slack -min -scene ${prefix}FF]]
        dict set setup_slack $mode $setup
    }
    return $setup_slack
}

# Master, place and the net of each pin of every cell, to find what the
# edits touch
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap term [$inst getITerms] { expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]} }]
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# ------------------------------------------------------------
# Before the edits
# ------------------------------------------------------------

set setup_before [time_corners before]
report_checks -path_delay min -scenes {FF scan_FF} -group_path_count 10 -format end
report_checks -path_delay min -scenes FF -fields {slew cap fanout}
report_checks -path_delay max -scenes {SS scan_SS} -group_path_count 5 -format end

set block [ord::get_db_block]
detailed_route -check_only -output_drc [file rootname $::env(FLOW_OUTPUT)]_before.drc
set violations_before [[$block findMarkerCategory DRC] getMarkerCount]
set antennas_before [check_antennas]
set cells_before [cell_states]

# ------------------------------------------------------------
# Edits
# ------------------------------------------------------------

set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_clock_layer)-$flow(max_layer)
set_global_routing_layer_adjustment $flow(min_layer)-$flow(max_layer) $flow(route_adjustment)
global_route -start_incremental

# Functional and metal-only changes go here, before the repair.

repair_design
repair_timing -setup -setup_margin $flow(eco_setup_margin) -sequence {size buffer}

# Only ends under the margin get buffers. Without -hold_missed_only the repair
# also pads ends that meet the margin narrowly, which took a hundred times as
# many buffers on this block.
repair_timing -hold -hold_margin $flow(eco_hold_margin) -setup_margin $flow(eco_setup_margin) \
    -hold_missed_only -skip_cell_moves -skip_placing_again

# ------------------------------------------------------------
# Legalization
# ------------------------------------------------------------

# Cells that kept their master are held in place, so that only new and
# resized cells find sites.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && ![$inst isFixed]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------

set cells_after [cell_states]
set touched_nets {}
set moved 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend touched_nets {*}[lindex $state 3]
        continue
    }
    set previous [dict get $cells_before $name]
    if {[lrange $previous 0 2] ne [lrange $state 0 2]} {
        if {[lindex $previous 0] eq [lindex $state 0]} { incr moved }
        lappend touched_nets {*}[lindex $previous 3] {*}[lindex $state 3]
        continue
    }
    foreach previous_net [lindex $previous 3] net [lindex $state 3] {
        if {$previous_net ne $net} { lappend touched_nets $previous_net $net }
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { lappend touched_nets {*}[lindex $state 3] }
}
set touched_nets [lsort -unique [lsearch -all -inline -not -exact $touched_nets ""]]
set rerouted 0
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [llength $touched_nets] nets touched, $rerouted wires removed, $moved unchanged cells moved"
global_route -end_incremental

# ------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------

detailed_route -bottom_routing_layer $flow(min_layer) -top_routing_layer $flow(max_layer) \
    -output_drc [file rootname $::env(FLOW_OUTPUT)].drc
set violations_after [[$block findMarkerCategory DRC] getMarkerCount]
set antennas_after [check_antennas]

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

# ------------------------------------------------------------
# After the edits
# ------------------------------------------------------------

set setup_after [time_corners after]
report_checks -path_delay min -scenes {FF scan_FF} -group_path_count 10 -format end
report_checks -path_delay max -scenes {SS scan_SS} -group_path_count 5 -format end
puts "eco: router violations $violations_before before, $violations_after after;\
 antenna violations $antennas_before before, $antennas_after after"

# The stage fails where it leaves the layout worse than it found it.
if {$violations_after > $violations_before || $antennas_after > $antennas_before} {
    error "eco: the edits added router or antenna violations"
}
dict for {mode setup} $setup_after {
    if {$setup < 0 && $setup < [dict get $setup_before $mode]} {
        error "eco: setup at SS in mode $mode fell to $setup ps"
    }
}
