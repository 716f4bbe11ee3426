# ============================================================
# sram_clock_trace.tcl
# Clock and hold at the SRAM inputs after the tree, ahead of repair
# ============================================================
# Run by the router on the placed stage (FLOW_INPUT); writes one line a
# macro to FLOW_OUTPUT. The tree is built as the tree stage builds it, and
# timing is read before any repair, so that the table shows what the hold
# repair of that stage is given.

source flow/setup.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------
# Tree, as in the tree stage
# ------------------------------------------------------------

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $flow(cts_root_buffer) -buf_list $flow(cts_buffers) \
    -max_skew $flow(cts_max_skew)
set_propagated_clock [all_clocks]
source flow/macro_clock_sites.tcl
set ::clock_tree_built 1
foreach mode {scan func} {
    set_mode $mode
    read_sdc -mode $mode constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set table [open $::env(FLOW_OUTPUT) w]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [string map {\\ {}} [$inst getName]]

    # The clock pin and the buffer that drives it
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "sram_clock_trace: $name has no clock net" }
    lassign [$clock getAvgXY] found pin_x pin_y
    set driver ""
    foreach other [[$clock getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { error "sram_clock_trace: the clock net of $name has no driver" }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs([um $pin_x] - [um $driver_x]) + abs([um $pin_y] - [um $driver_y])}]

    # Hold at the data, address and control inputs, at FF in both modes
    set pattern [string map {[ \\[ ] \\]} $name]
    set inputs  [get_pins -quiet [list $pattern/addr_in* $pattern/wd_in* $pattern/we_in $pattern/ce_in]]
    if {![llength $inputs]} { error "sram_clock_trace: $name has no input pins" }
    set paths [find_timing_paths -to $inputs -path_delay min -scenes {FF scan_FF} \
                   -group_path_count [expr {2 * [llength $inputs]}] -endpoint_path_count 1 -sort_by_slack]
    set slacks {}
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} { dict set slacks $end $slack }
    }
    if {[dict size $slacks] != [llength $inputs]} {
        error "sram_clock_trace: $name has [llength $inputs] inputs, but [dict size $slacks] timed ones"
    }
    set below 0
    dict for {end slack} $slacks {
        if {$slack < $flow(cts_hold_margin)} { incr below }
    }
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]

    # Last clock arc, from the driving buffer to the clock pin, late at FF,
    # read from the expanded report of one input's hold path
    sta::redirect_string_begin
    report_checks -to [lindex $inputs 0] -path_delay min -scenes FF -format full_clock_expanded -digits 1
    set report [sta::redirect_string_end]
    set arc ""
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+[\d.]+\s+\^\s+(\S+)/clk\s} $line -> delay pin] && $pin eq $name} {
            set arc $delay
        }
    }
    if {$arc eq ""} { error "sram_clock_trace: no clock arrival found at $name/clk" }

    puts $table [format "%s clock_pin %.1f,%.1f driver %s at %.1f,%.1f distance_um %.1f last_arc_ps %.1f inputs %d below_margin %d worst_hold_ps %.1f" \
                     $name [um $pin_x] [um $pin_y] [[$driver getInst] getName] [um $driver_x] [um $driver_y] \
                     $distance $arc [llength $inputs] $below $worst]
}
close $table
if {$macros == 0} { error "sram_clock_trace: no macro found" }
puts "sram_clock_trace: $macros macros"
