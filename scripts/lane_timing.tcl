# ============================================================
# lane_timing.tcl
# Read and write timing at each lane's tile memories
# ============================================================
# Run by the router on a saved stage (FLOW_INPUT); writes one line a lane to
# FLOW_OUTPUT. UNIT_STAGE=routed extracts the layout, else placement
# estimates serve.

if {[info exists ::env(UNIT_STAGE)] && $::env(UNIT_STAGE) eq "routed"} {
    set ::clock_tree_built 1
}
source flow/setup.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

if {[info exists ::clock_tree_built]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------
# Nets
# ------------------------------------------------------------

proc net_span {iterm} {
    global dbu
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
        lassign [$other getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

# ------------------------------------------------------------
# Lanes
# ------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane] && $lane ni $lanes} {
        lappend lanes $lane
    }
}
if {![llength $lanes]} { error "lane_timing: no lane instance g_lane\[N\] found" }

set table [open $::env(FLOW_OUTPUT) w]
foreach lane [lsort -integer $lanes] {
    set macros "g_lane\\\[$lane\\\].u_lane.u_tile_mem.u_*.u_macro"
    set reads  [get_pins -quiet $macros/rd_out*]
    if {[llength $reads] == 0} { error "lane_timing: lane $lane has no tile memory read pins" }
    set inputs [get_pins -quiet [list $macros/addr_in* $macros/wd_in* $macros/we_in $macros/ce_in]]

    # Read data to the first register, at SS
    set path [lindex [find_timing_paths -through $reads -path_delay max -scenes SS -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "lane_timing: lane $lane has no timed read path" }
    set longest 0.0
    set longest_net ""
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set span [net_span $iterm]
        if {$span > $longest} {
            set longest     $span
            set longest_net [[$iterm getNet] getName]
        }
    }

    # Hold at the memories' inputs, at FF in both modes
    set hold [lindex [find_timing_paths -to $inputs -path_delay min -scenes {FF scan_FF} -group_path_count 1 -sort_by_slack] 0]
    if {$hold eq ""} { error "lane_timing: lane $lane has no timed memory input" }

    # Tile loader writes, which the lane registers ahead of its memories, at SS
    set cells  [get_cells -quiet "g_lane\\\[$lane\\\].*"]
    set loader [get_cells -quiet u_tile_loader.*]
    set write  [lindex [find_timing_paths -from $loader -to $cells -path_delay max -scenes SS -group_path_count 1 -sort_by_slack] 0]
    if {$write eq ""} { error "lane_timing: lane $lane has no timed write from the tile loader" }

    # Step-size requests to the shared divider and its quotients back, at SS
    set divider  [get_cells -quiet u_divider.*]
    set requests [find_timing_paths -from $cells -to $divider -path_delay max -scenes SS -group_path_count 1 -sort_by_slack]
    set answers  [find_timing_paths -from $divider -to $cells -path_delay max -scenes SS -group_path_count 1 -sort_by_slack]
    if {$requests eq "" || $answers eq ""} { error "lane_timing: lane $lane has no timed path to or from the divider" }
    set step [lindex $requests 0]
    if {[get_property [lindex $answers 0] slack] < [get_property $step slack]} {
        set step [lindex $answers 0]
    }

    puts $table [format "lane %d read_setup_ps %.1f read_end %s read_net_um %.1f read_net %s hold_ps %.1f hold_end %s write_setup_ps %.1f write_end %s step_setup_ps %.1f step_end %s" \
                     $lane [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                     $longest $longest_net [get_property $hold slack] [get_full_name [get_property $hold endpoint]] \
                     [get_property $write slack] [get_full_name [get_property $write endpoint]] \
                     [get_property $step slack] [get_full_name [get_property $step endpoint]]]
}
close $table
puts "lane_timing: [llength $lanes] lanes"
